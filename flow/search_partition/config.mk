# search_partition layout settings for OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = search_partition
export DESIGN_NICKNAME = search_partition

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS = $(PROJECT_ROOT)/flow/search_partition
COMMON = $(PROJECT_ROOT)/flow/common
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

export SDC_FILE = $(PROJECT_ROOT)/constraints/search_partition_func.sdc

# Synthesis keeps these modules apart so that their cells carry the
# instance path that the band fences select.
export SYNTH_KEEP_MODULES = part_bank_align monal_sram

# libraries and corners
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
# Wire and via RC of every stage: the kit's resistances, the corners'
# capacitance factors (see the file).
export LAYER_PARASITICS_FILE = $(COMMON)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1

# floorplan: 62% utilization of the first synthesis with scan flops
# (797,987 um2), on the plan's aspect ratio
export DIE_AREA = 0 0 1514.40 861.84
export CORE_AREA = 3.84 3.78 1510.56 858.06
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(COMMON)/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(HOOKS)/floorplan_scan.tcl
export SCAN_CHAINS = 4

# macros
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL = $(COMMON)/cut_rows.tcl

# power grid
export PDN_TCL = $(HOOKS)/pdn.tcl
export PWR_NETS_VOLTAGES = VDD_SRCH 1.2
export GND_NETS_VOLTAGES = VSS 0.0

# placement
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/place_scan.tcl
export PLACE_DENSITY = 0.68
# Global placement goes by wire length, as the scan flops on this kit need,
# and the repair steps after it mend timing.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair
# Sign-off reads the slow corner with 12% more wire capacitance than the
# extraction rules give, so the electrical repairs keep 15% in hand.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export TNS_END_PERCENT = 100
# The longest wires lose up to 0.25 ns to the 12% at sign-off, so the
# repairs from the clock tree on keep a setup margin.
export SETUP_SLACK_MARGIN = 0.15
# hold into the SRAM pins at the fast corner needs this margin
export HOLD_SLACK_MARGIN = 0.1
# The flow drops HOLD_SLACK_MARGIN before the placement stages, so the repair
# hook reads this copy.
export PLACE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_RESIZE_TCL = $(HOOKS)/place_resize.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HOOKS)/place_repair.tcl

# clock tree
# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Timing and limits are mended once more on extracted wires after detailed
# routing, by a hook of the router's own. The platform's RCX_RULES can't be
# overridden here, so the rules that sign-off reads are passed on by name.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
