# Tool commands of the flow: gatesyn for synthesis, laypnr for layout.
# The root Makefile includes this file and calls only the variables below.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_FAST_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LEFS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SRAM_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Scan flops are left to the swap after the floorplan, and clock gates come
# only from the RTL.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
define run_synthesis
	mkdir -p $(SYNTH_DIR)/stages
	cd $(SYNTH_DIR) && env DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" TECH_LEF=$(KIT_TECH_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  RTL_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" SYNTH_SDC=$(ROOT)/$(FUNC_SDC) \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json $(ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1
endef

# layout stages of OpenROAD-flow-scripts, run by laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(BUILD_DIR) \
  PROJECT_ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

define run_layout
	$(LAYOUT_MAKE) $(1) > $(LOG_DIR)/$(2).log 2>&1
endef

# A DEF beside each saved database, since openroad can't read laypnr's .odb.
define write_def
	cd $(RESULTS_DIR) && env STAGE_DB=$(1).odb STAGE_DEF=$(1).def \
	  $(LAYPNR) -no_splash -exit $(ROOT)/flow/common/write_def.tcl > $(LOG_DIR)/$(1)_def.log 2>&1
endef

# timing of a saved stage
define report_timing
	cd $(RESULTS_DIR) && env STAGE_DB=$(1).odb TIMING_SDC=$(ROOT)/$(FUNC_SDC) \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" REPORT=$(REPORTS_DIR)/$(1)_timing.rpt \
	  RC_TCL=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/report_timing.tcl > $(LOG_DIR)/$(1)_timing.log 2>&1
endef

# Pictures come from openroad, which reads the DEF. The platform's technology
# LEF is used because only it has the via rules of the power grid.
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

define save_image
	cd $(RESULTS_DIR) && env QT_QPA_PLATFORM=offscreen STAGE_DEF=$(1).def IMAGE=$(2) \
	  LEFS="$(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  $(OPENROAD) -no_splash -exit $(ROOT)/flow/common/save_image.tcl > $(LOG_DIR)/$(1)_image.log 2>&1
endef
