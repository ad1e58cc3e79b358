# monal_pe on ihp-sg13g2, with the four partitions as hardened macros

export DESIGN_NAME = monal_pe
export DESIGN_NICKNAME = monal_pe
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS = $(PROJECT_ROOT)/flow/monal_pe
COMMON = $(PROJECT_ROOT)/flow/common

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export SDC_FILE = $(PROJECT_ROOT)/constraints/monal_pe_func.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(PARTITION_LEF)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_SLOW_LIB)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds) $(PARTITION_GDS)
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Floorplan. The partitions fill the corners flush with the core, so the
# core is two partitions wide plus the spine and two partitions tall plus
# the band, and the die is 3:2, which sets the spine. The band (461.16 um,
# 122 rows) is sized for the top's cells: with a partition of 1514.40 x
# 861.84 um the rows beside the macros and halos come to 1.34 mm2, and the
# 0.83 mm2 of the first synthesis with scan flops fills 62% of them. The
# margins hold the three-net supply ring of TopMetal1 and TopMetal2.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF))
$(if $(PARTITION_SIZE),,$(error no outline in the partition's LEF "$(PARTITION_LEF)"))
FLOORPLAN_SIZES := $(shell python3 -c 'w, h = map(float, "$(PARTITION_SIZE)".split()); \
  mx, my, band = 40.32, 41.58, 461.16; \
  core_h = 2 * h + band; die_h = core_h + 2 * my; \
  spine = round((1.5 * die_h - 2 * mx - 2 * w) / 0.48) * 0.48; \
  core_w = 2 * w + spine; \
  print(f"{core_w + 2 * mx:.2f} {die_h:.2f} {mx:.2f} {my:.2f} {mx + core_w:.2f} {my + core_h:.2f}")')
export DIE_AREA = 0 0 $(word 1,$(FLOORPLAN_SIZES)) $(word 2,$(FLOORPLAN_SIZES))
export CORE_AREA = $(wordlist 3,6,$(FLOORPLAN_SIZES))

export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(COMMON)/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL = $(COMMON)/cut_rows.tcl

# scan: eight chains of the top, swapped before the grid
export POST_FLOORPLAN_TCL = $(HOOKS)/floorplan_scan.tcl
# The map read capture flops stand at their pins from the first global
# placement on, so the chains stitched after it find them there.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/place_captures.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/place_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/place_clamps.tcl
export SCAN_CHAINS = 8

# power grid
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pdn_post.tcl
export PDN_HOOKS = $(HOOKS)
export PWR_NETS_VOLTAGES = VDD 1.2 VDD_SRCH 1.2
export GND_NETS_VOLTAGES = VSS 0.0

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.70
# Timing-driven global placement fails on this kit once the scan flops are
# in, so placement goes by wire length and the repair steps mend timing.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair
# Sign-off reads the slow corner with more wire capacitance than the
# router's extraction, so the repairs keep margins in hand. Without them a
# routed run missed setup by 0.14 ns and the capacitance limit on three
# buffers. Routed setup read 0.1 to 0.4 ns worse at sign-off than in the
# flow, hence the wide setup margin.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100
# hold into the SRAM pins needs this margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# corners for repair: setup at the slow one, hold at the fast one
export CORNERS = slow fast
# Wire and via RC of every stage: the kit's resistances, the corners'
# capacitance factors (see the file).
export LAYER_PARASITICS_FILE = $(COMMON)/layer_rc.tcl
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_FAST_LIB)

# clock tree
# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/monal_pe_shift.sdc
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_prepare.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
