# Top level: the partition is a hardened macro, read by its LEF and Liberty.
# Included by the root Makefile after tools/flow.mk when DESIGN is monal_pe.

DESIGN_JSON := design.json
PARTITION_RTL := rtl/search_partition.sv $(wildcard rtl/part_*.sv)
RTL_FILES := $(filter-out $(PARTITION_RTL), $(if $(wildcard $(DESIGN_JSON)), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# views written by the partition's own flow
PARTITION_RESULTS ?= $(ROOT)/build/search_partition/views
PARTITION_LEF ?= $(PARTITION_RESULTS)/search_partition.lef
PARTITION_SLOW_LIB ?= $(PARTITION_RESULTS)/search_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_RESULTS)/search_partition_fast.lib
PARTITION_TYP_LIB ?= $(PARTITION_RESULTS)/search_partition_typ.lib

# The macro lists feed synthesis, layout, timing and pictures alike, so the
# partition joins them behind the SRAMs.
SRAM_LEFS += $(PARTITION_LEF)
SRAM_SLOW_LIBS += $(PARTITION_SLOW_LIB)
SRAM_FAST_LIBS += $(PARTITION_FAST_LIB)
SRAM_TYP_LIBS += $(PARTITION_TYP_LIB)
export PARTITION_LEF PARTITION_SLOW_LIB PARTITION_FAST_LIB

# a new partition view reruns the top from synthesis
LEVEL_VIEWS := $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
PARTITION_GDS ?= $(PARTITION_RESULTS)/search_partition.gds
export PARTITION_GDS

# Slack by mode of a saved stage (name, placed, clocked or routed), one
# session a mode and corner as sign-off reads them.
MODE_REPORT_STAGE ?= 6_final
MODE_REPORT_KIND ?= routed
MODES := func:constraints/monal_pe_func.sdc:SCAN_HELD=1 \
  srch_off:constraints/monal_pe_func.sdc,constraints/monal_pe_srch_off.sdc:SCAN_HELD=1 \
  shift:constraints/monal_pe_shift.sdc:
mode_name = $(word 1,$(subst :, ,$(1)))
mode_sdcs = $(addprefix $(ROOT)/,$(subst $(comma), ,$(word 2,$(subst :, ,$(1)))))
mode_vars = $(subst =, ,$(word 3,$(subst :, ,$(1))))

define report_mode
	cd $(RESULTS_DIR) && env STAGE_DB=$(MODE_REPORT_STAGE).odb STAGE_KIND=$(MODE_REPORT_KIND) CORNER=$(2) \
	  MODE=$(call mode_name,$(1)) MODE_SDCS="$(call mode_sdcs,$(1))" MODE_VARS="$(call mode_vars,$(1))" \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  RC_TCL=$(PLATFORM_RC_TCL) RCX_RULES=$(PLATFORM_RCX_RULES) \
	  REPORT=$(REPORTS_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(1))_$(2).rpt \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/monal_pe/report_modes.tcl \
	  > $(LOG_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(1))_$(2).log 2>&1

endef

.PHONY: modes
modes:
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call report_mode,$(mode),$(corner))))
	@head -q -n 1 $(foreach mode,$(MODES),$(foreach corner,slow fast,$(REPORTS_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(mode))_$(corner).rpt))
