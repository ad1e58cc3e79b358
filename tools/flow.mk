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
KIT_TYP_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEFS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SRAM_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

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

# laypnr's tree builder trades skew for slack unless -max_skew bounds it,
# and aims at the libraries' slew limit unless -max_slew is given (sign-off
# allows 150 ps at the clock pins at the typical corner). CTS_ARGS replaces
# every other tree setting, so the cluster size of the level's configuration
# is repeated here.
CTS_CLUSTER_SIZE := $(shell sed -n 's/^export CTS_CLUSTER_SIZE *= *//p' $(FLOW_CONFIG))
LAYOUT_CTS_ARGS := $(if $(CTS_CLUSTER_SIZE),-sink_clustering_size $(CTS_CLUSTER_SIZE)) -max_skew 0.15 -max_slew 0.15

# layout stages of OpenROAD-flow-scripts, run by laypnr. The stages named in
# one call depend on each other's files without saying so, so they run one
# after another (-j1) even under a parallel make.
LAYOUT_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(BUILD_DIR) \
  PROJECT_ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) CTS_ARGS="$(LAYOUT_CTS_ARGS)"

define run_layout
	$(LAYOUT_MAKE) $(1) > $(LOG_DIR)/$(2).log 2>&1
endef

# A DEF beside each saved database, since openroad can't read laypnr's .odb.
define write_def
	cd $(RESULTS_DIR) && env STAGE_DB=$(1).odb STAGE_DEF=$(1).def \
	  $(LAYPNR) -no_splash -exit $(ROOT)/flow/common/write_def.tcl > $(LOG_DIR)/$(1)_def.log 2>&1
endef

# wire and via RC of every session: the flow's own file (kit resistances)
PLATFORM_RC_TCL := $(ROOT)/flow/common/layer_rc.tcl
PLATFORM_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# timing of a saved stage; the second argument is placed (default), clocked
# or routed
define report_timing
	cd $(RESULTS_DIR) && env STAGE_DB=$(1).odb TIMING_SDC=$(ROOT)/$(FUNC_SDC) STAGE_KIND=$(if $(2),$(2),placed) \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" REPORT=$(REPORTS_DIR)/$(1)_timing.rpt \
	  RC_TCL=$(PLATFORM_RC_TCL) RCX_RULES=$(PLATFORM_RCX_RULES) \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/report_timing.tcl > $(LOG_DIR)/$(1)_timing.log 2>&1
endef

# ECO pass of a routed level (script, input and output database, SDC,
# corner and its wire capacitance factor), run by laypnr
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS *= *//p' $(FLOW_CONFIG))
define run_eco
	cd $(RESULTS_DIR) && env ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SDC=$(ROOT)/$(4) ECO_C_UNIT=$(6) \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  RC_TCL=$(PLATFORM_RC_TCL) EXTRACTION_RULES=$(PLATFORM_RCX_RULES) FILL_CELLS="$(FILL_CELLS)" \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/$(DESIGN)/$(1) > $(LOG_DIR)/$(basename $(3)).log 2>&1
endef

# Hold ECO of a routed level in every mode at both corners (input and
# output database), run by laypnr
define run_eco_hold
	cd $(RESULTS_DIR) && env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODES="$(ECO_MODES)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  RC_TCL=$(PLATFORM_RC_TCL) EXTRACTION_RULES=$(PLATFORM_RCX_RULES) FILL_CELLS="$(FILL_CELLS)" \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/eco_hold.tcl > $(LOG_DIR)/$(basename $(2)).log 2>&1
endef

# Timing of the ECO's result in one mode at one corner (mode, corner, wire
# capacitance factor, libraries), run by laypnr; fails on negative slack
define run_eco_check
	cd $(RESULTS_DIR) && env CHECK_DB=5_5_eco_hold.odb CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_C_UNIT=$(3) \
	  CHECK_LIBS="$(4)" ECO_MODES="$(ECO_MODES)" CHECK_REPORT=$(REPORTS_DIR)/5_6_check_$(1)_$(2).rpt \
	  RC_TCL=$(PLATFORM_RC_TCL) EXTRACTION_RULES=$(PLATFORM_RCX_RULES) \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/eco_check.tcl \
	  > $(LOG_DIR)/5_6_check_$(1)_$(2).log 2>&1; status=$$?; head -n 1 $(REPORTS_DIR)/5_6_check_$(1)_$(2).rpt; test $$status -eq 0
endef

# Timing view of one corner (name, libraries) from a saved stage, each in a
# session of its own. The first call also writes the abstract LEF. Where the
# level has derates for its views' checks, the view is written again with
# them and its setup and hold arcs are taken from that copy.
VIEW_DERATE_SDC := $(wildcard constraints/$(DESIGN)_view_derates.sdc)
define write_view_session
	cd $(RESULTS_DIR) && env STAGE_DB=$(VIEW_STAGE).odb VIEW_SDC=$(ROOT)/$(VIEW_SDC) DESIGN=$(DESIGN) VIEW_CORNER=$(1) \
	  VIEW_NAME=$(DESIGN)_$(1) VIEW_LIBS="$(2)" VIEW_LIB=$(VIEWS_DIR)/$(DESIGN)_$(1)$(4).lib \
	  $(if $(3),VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef) RC_TCL=$(PLATFORM_RC_TCL) \
	  $(if $(4),VIEW_DERATE_SDC=$(ROOT)/$(VIEW_DERATE_SDC)) \
	  $(if $(filter 6_final,$(VIEW_STAGE)),RCX_RULES=$(PLATFORM_RCX_RULES)) \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/write_views.tcl > $(LOG_DIR)/views_$(1)$(4).log 2>&1
endef

define write_view
	$(call write_view_session,$(1),$(2),$(3))
	$(if $(VIEW_DERATE_SDC),$(call write_view_session,$(1),$(2),,_derated))
	$(if $(VIEW_DERATE_SDC),python3 $(ROOT)/scripts/merge_view_checks.py --nominal $(VIEWS_DIR)/$(DESIGN)_$(1).lib \
	  --derated $(VIEWS_DIR)/$(DESIGN)_$(1)_derated.lib --out $(VIEWS_DIR)/$(DESIGN)_$(1).lib && rm $(VIEWS_DIR)/$(DESIGN)_$(1)_derated.lib)
endef

# Pictures come from openroad, which reads the DEF. The platform's technology
# LEF is used because only it has the via rules of the power grid.
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

define save_image
	cd $(RESULTS_DIR) && env QT_QPA_PLATFORM=offscreen STAGE_DEF=$(1).def IMAGE=$(2) \
	  LEFS="$(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  $(OPENROAD) -no_splash -exit $(ROOT)/flow/common/save_image.tcl > $(LOG_DIR)/$(1)_image.log 2>&1
endef

# Equivalence of the level's latest saved stage with its RTL. eqcheck refuses
# a path through a symbolic link (build/ may be one) and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/. With more
# than one clock it needs the control rule off, which leaves glitches and
# crossings to the crossing check of sign-off.
EQCHECK ?= eqcheck
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_LIBS = $(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)
EQUIV_STAGES := 3_place.odb 3_6_place_repair_timing.odb 4_cts.odb 5_route.odb 6_final.odb
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(FLOW_CONFIG))
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(NUM_CORES) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cd $(RESULTS_DIR) && env STAGE_DBS="$(EQUIV_STAGES)" NETLIST=$(EQUIV_DIR)/in/netlist.v SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(LAYPNR) -no_splash -exit $(ROOT)/flow/common/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQUIV_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS)),off,on)|" \
	  -e "s|@THREADS@|$(NUM_CORES)|" $(ROOT)/tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 1 eqcheck.out; exit $$status
endef

# Slack by mode of a saved stage (placed, clocked or routed), one session a
# mode and corner as sign-off times them, with the modes that the level's
# sign-off configuration lists (NAME:SDC,SDC:VAR=VALUE,VAR=VALUE). Each
# report has a table beside it (.tsv) of every endpoint's slack and every
# load pin's slew. SIGNOFF_OUT names a sign-off run whose parasitics are
# read instead of the flow's own extraction.
MODE_REPORT_STAGE ?= 6_final
MODE_REPORT_KIND ?= routed
MODE_REPORT_DIR ?= $(REPORTS_DIR)
MODES = $(shell python3 -c 'import tomllib; \
  modes = tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["mode"]; \
  print(" ".join(m["name"] + ":" + ",".join(m["sdc"]) + ":" + ",".join(f"{k}={v}" for k, v in m.get("vars", {}).items()) for m in modes))')
mode_name = $(word 1,$(subst :, ,$(1)))
mode_sdcs = $(addprefix $(ROOT)/,$(subst $(comma), ,$(word 2,$(subst :, ,$(1)))))
mode_vars = $(subst =, ,$(subst $(comma), ,$(word 3,$(subst :, ,$(1)))))
signoff_spef = $(if $(SIGNOFF_OUT),SIGNOFF_SPEF=$(abspath $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(1)_*.spef))))

define report_mode
	cd $(RESULTS_DIR) && env STAGE_DB=$(MODE_REPORT_STAGE).odb STAGE_KIND=$(MODE_REPORT_KIND) CORNER=$(2) \
	  MODE=$(call mode_name,$(1)) MODE_SDCS="$(call mode_sdcs,$(1))" MODE_VARS="$(call mode_vars,$(1))" \
	  SLOW_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  RC_TCL=$(PLATFORM_RC_TCL) RCX_RULES=$(PLATFORM_RCX_RULES) $(call signoff_spef,$(2)) \
	  REPORT=$(MODE_REPORT_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(1))_$(2).rpt \
	  $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/common/report_modes.tcl \
	  > $(MODE_REPORT_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(1))_$(2).log 2>&1

endef

.PHONY: modes
modes:
	@test -n "$(MODES)" || { echo "no modes in signoff/$(DESIGN).toml"; exit 1; }
	mkdir -p $(MODE_REPORT_DIR)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call report_mode,$(mode),$(corner))))
	@head -q -n 1 $(foreach mode,$(MODES),$(foreach corner,slow fast,$(MODE_REPORT_DIR)/$(MODE_REPORT_STAGE)_$(call mode_name,$(mode))_$(corner).rpt))
