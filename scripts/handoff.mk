# Hand-off to chip integration: the views of both levels gathered into
# build/handoff, and each view read back as integration will read it.
# Runs from the repository root, included by the root Makefile or alone:
#   make -f scripts/handoff.mk handoff_views handoff_check

ROOT ?= $(CURDIR)
STA ?= sta
OPENROAD ?= openroad
SIGNOFF_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_THREADS ?= 4
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_WORK ?= $(ROOT)/build/handoff_work
HANDOFF_BUILD ?= $(ROOT)/build
HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

HANDOFF_LEVELS := search_partition monal_pe
HANDOFF_CORNERS := slow typ fast
handoff_final = $(HANDOFF_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/6_final
handoff_views = $(HANDOFF_BUILD)/$(1)/views

# modes as each level's sign-off configuration lists them
# (NAME:SDC,SDC:VAR=VALUE,VAR=VALUE)
comma := ,
handoff_mode_list = $(shell python3 -c 'import tomllib; \
  modes = tomllib.load(open("$(ROOT)/signoff/$(1).toml", "rb"))["mode"]; \
  print(" ".join(m["name"] + ":" + ",".join(m["sdc"]) + ":" + ",".join(f"{k}={v}" for k, v in m.get("vars", {}).items()) for m in modes))')
HANDOFF_MODE_LIST_search_partition := $(call handoff_mode_list,search_partition)
HANDOFF_MODE_LIST_monal_pe := $(call handoff_mode_list,monal_pe)
HANDOFF_MODES_search_partition := $(foreach mode,$(HANDOFF_MODE_LIST_search_partition),$(firstword $(subst :, ,$(mode))))
HANDOFF_MODES_monal_pe := $(foreach mode,$(HANDOFF_MODE_LIST_monal_pe),$(firstword $(subst :, ,$(mode))))
handoff_mode = $(subst :, ,$(filter $(2):%,$(HANDOFF_MODE_LIST_$(1))))
handoff_mode_sdcs = $(subst $(comma), ,$(word 2,$(call handoff_mode,$(1),$(2))))
handoff_mode_vars = $(subst =, ,$(subst $(comma), ,$(word 3,$(call handoff_mode,$(1),$(2)))))

# The hand-off SDCs are resolved on the final layout at the corners that
# sign-off times for slack, and each is timed against the project's own
# constraints at both. Worst setup and hold must agree within 5 ps.
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMING_TOLERANCE := 0.005

# Sign-off's parasitics state the wire capacitance factor of each corner in
# their C_UNIT line; the hand-off SPEF must state the same.
HANDOFF_C_UNIT_slow := 1.12
HANDOFF_C_UNIT_typ := 1.0
HANDOFF_C_UNIT_fast := 0.88

# kit and memory views
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_TECH_LEF := $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LIB_SUFFIX_slow := slow_1p08V_125C
HANDOFF_LIB_SUFFIX_typ := typ_1p20V_25C
HANDOFF_LIB_SUFFIX_fast := fast_1p32V_m40C
HANDOFF_SRAM_SUFFIX_slow := slow_1p08V_125C
HANDOFF_SRAM_SUFFIX_typ := typ_1p20V_25C
HANDOFF_SRAM_SUFFIX_fast := fast_1p32V_m55C
HANDOFF_LEFS := $(HANDOFF_TECH_LEF) $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(sram).lef)

# libraries of a level at a corner; the top reads the partition's view
handoff_libs = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_LIB_SUFFIX_$(2)).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_SUFFIX_$(2)).lib) \
  $(if $(filter monal_pe,$(1)),$(HANDOFF_DIR)/lib/search_partition_$(2).lib)
handoff_lefs = $(HANDOFF_LEFS) $(if $(filter monal_pe,$(1)),$(HANDOFF_DIR)/lef/search_partition.lef)
handoff_macro_views = $(if $(filter monal_pe,$(1)),$(HANDOFF_DIR)/lef/search_partition.lef \
  $(foreach corner,$(2),$(HANDOFF_DIR)/lib/search_partition_$(corner).lib))

# views
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef $(HANDOFF_DIR)/netlist/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES_$(level)),$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc) \
  $(HANDOFF_DIR)/maps/$(level)_pins.rst $(HANDOFF_DIR)/maps/$(level)_taps.rst) \
  $(HANDOFF_DIR)/upf/monal_pe.upf

define handoff_level_views
$(HANDOFF_DIR)/gds/$(1).gds: $(call handoff_final,$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/lef/$(1).lef: $(call handoff_views,$(1))/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/lib/$(1)_%.lib: $(call handoff_views,$(1))/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/maps/$(1)_pins.rst $(HANDOFF_DIR)/maps/$(1)_taps.rst &: $(call handoff_final,$(1)).def $(ROOT)/scripts/write_maps.py
	mkdir -p $$(@D)
	python3 $(ROOT)/scripts/write_maps.py --def $$< --level $(1) --pins $(HANDOFF_DIR)/maps/$(1)_pins.rst \
	  --taps $(HANDOFF_DIR)/maps/$(1)_taps.rst
$(HANDOFF_DIR)/sdc/$(1)_%.sdc: $(ROOT)/signoff/$(1).toml $(wildcard $(ROOT)/constraints/$(1)_*.sdc) \
  $(ROOT)/scripts/handoff_sdc.tcl $(HANDOFF_DIR)/netlist/$(1).v \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) \
  $(call handoff_macro_views,$(1),$(HANDOFF_TIMING_CORNERS))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "writing $$@"
	@cd $(ROOT) && env LEVEL=$(1) MODE=$$* CORNERS="$(HANDOFF_TIMING_CORNERS)" \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))" \
	    SPEF_$(corner)=$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) \
	  LEFS="$(call handoff_lefs,$(1))" NETLIST=$(HANDOFF_DIR)/netlist/$(1).v \
	  MODE_SDCS="$$(call handoff_mode_sdcs,$(1),$$*)" MODE_VARS="$$(call handoff_mode_vars,$(1),$$*)" \
	  SIGNOFF_HELPER=$(SIGNOFF_HELPER) OUT=$$@.new \
	  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/write_sdc_$(1)_$$*.log 2>&1 \
	  || { echo "HANDOFF FAIL: no SDC for $(1) $$*, see $(HANDOFF_WORK)/write_sdc_$(1)_$$*.log"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_views,$(level))))

# Synthesis keeps the RTL's name of the isolation control (clamp_pass), so
# the one power intent serves the RTL and the netlists. A hand-off made
# before holds a file rewritten for the netlist and newer than the source,
# which only a change of this file replaces.
$(HANDOFF_DIR)/upf/monal_pe.upf: $(ROOT)/constraints/monal_pe.upf $(HANDOFF_MAKEFILE)
	mkdir -p $(@D)
	cp $< $@

# netlists and parasitics, which only the router writes from the databases
include $(ROOT)/tools/handoff.mk

# A view that is no longer made must not stay behind in the hand-off.
.PHONY: handoff_views handoff_check
handoff_views: $(HANDOFF_FILES)
	@for file in $$(find $(HANDOFF_DIR) -type f); do \
	  case " $(strip $(HANDOFF_FILES)) " in *" $$file "*) ;; *) echo "removed $$file"; rm -f $$file ;; esac; \
	done

# checks, one log each in HANDOFF_WORK
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),gds_$(level) lef_$(level) liberty_$(level) \
  $(foreach corner,$(HANDOFF_CORNERS),spef_$(level)_$(corner)) $(foreach mode,$(HANDOFF_MODES_$(level)),sdc_$(level)_$(mode) \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),timing_$(level)_$(mode)_$(corner)))) \
  upf_monal_pe
.PHONY: $(addprefix handoff_check_,$(HANDOFF_CHECKS))

# A check passes only on its own PASS line; a check that could not run
# leaves none.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/$(1).log
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -v '^read \|^\[INFO\|generated-by' $(HANDOFF_WORK)/$(1).log | tail -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q '^HANDOFF [A-Z]* PASS' $(HANDOFF_WORK)/$(1).log; then \
	    echo "HANDOFF FAIL $(1): exit $$status, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi
endef

# The top's copy of the partition must be the partition's own GDS.
$(foreach level,$(HANDOFF_LEVELS),handoff_check_gds_$(level)): handoff_check_gds_%: $(HANDOFF_DIR)/gds/%.gds $(HANDOFF_DIR)/lef/%.lef \
  $(HANDOFF_DIR)/gds/search_partition.gds
	$(call handoff_run,gds_$*,python3 $(ROOT)/scripts/check_handoff_gds.py --gds $< --lef $(HANDOFF_DIR)/lef/$*.lef --level $* \
	  $(if $(filter monal_pe,$*),--macro search_partition=$(HANDOFF_DIR)/gds/search_partition.gds))

$(foreach level,$(HANDOFF_LEVELS),handoff_check_lef_$(level)): handoff_check_lef_%: $(HANDOFF_DIR)/lef/%.lef
	$(call handoff_run,lef_$*,python3 $(ROOT)/scripts/check_handoff_lef.py --lef $< --def $(call handoff_final,$*).def \
	  --tech-lef $(HANDOFF_TECH_LEF) --level $*)

$(foreach level,$(HANDOFF_LEVELS),handoff_check_liberty_$(level)): handoff_check_liberty_%: $(HANDOFF_DIR)/lef/%.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/%_$(corner).lib)
	$(call handoff_run,liberty_$*,env LEVEL=$* LEF=$< \
	  CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/lib/$*_$(corner).lib)" \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/check_handoff_liberty.tcl)

define handoff_level_checks
$(foreach corner,$(HANDOFF_CORNERS),handoff_check_spef_$(1)_$(corner)): handoff_check_spef_$(1)_%: \
  $(HANDOFF_DIR)/spef/$(1)_%.spef $(HANDOFF_DIR)/netlist/$(1).v $(if $(filter monal_pe,$(1)),$(HANDOFF_DIR)/lib/search_partition_%.lib)
	$$(call handoff_run,spef_$(1)_$$*,env LEVEL=$(1) CORNER=$$* SPEF=$$< C_UNIT=$$(HANDOFF_C_UNIT_$$*) \
	  NETLIST=$(HANDOFF_DIR)/netlist/$(1).v LIBS="$$(call handoff_libs,$(1),$$*)" \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/check_handoff_spef.tcl)
$(foreach mode,$(HANDOFF_MODES_$(1)),handoff_check_sdc_$(1)_$(mode)): handoff_check_sdc_$(1)_%: \
  $(HANDOFF_DIR)/sdc/$(1)_%.sdc $(HANDOFF_DIR)/spef/$(1)_slow.spef $(HANDOFF_DIR)/netlist/$(1).v \
  $(if $(filter monal_pe,$(1)),$(HANDOFF_DIR)/lib/search_partition_slow.lib)
	$$(call handoff_run,sdc_$(1)_$$*,env LEVEL=$(1) MODE=$$* SDC=$$< SPEF=$(HANDOFF_DIR)/spef/$(1)_slow.spef \
	  NETLIST=$(HANDOFF_DIR)/netlist/$(1).v LIBS="$(call handoff_libs,$(1),slow)" \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/check_handoff_sdc.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_checks,$(level))))

# Timing of a level in one mode at one corner, first with the project's
# constraints as sign-off reads them (helper sourced, in OpenROAD, which
# leaves out the macros by their LEF as sign-off does), then with the
# hand-off SDC alone in OpenSTA, which compares the two.
define handoff_timing_check
$(HANDOFF_WORK)/timing/$(1)_$(2)_$(3).signoff: $(ROOT)/signoff/$(1).toml $(wildcard $(ROOT)/constraints/$(1)_*.sdc) \
  $(SIGNOFF_HELPER) $(ROOT)/scripts/check_handoff_timing.tcl $(HANDOFF_DIR)/netlist/$(1).v \
  $(HANDOFF_DIR)/spef/$(1)_$(3).spef $(call handoff_macro_views,$(1),$(3))
	@mkdir -p $$(@D)
	@echo "timing $(1) $(2) $(3) with the constraints as sign-off reads them"
	@cd $(ROOT) && env SIDE=signoff LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call handoff_libs,$(1),$(3))" \
	  LEFS="$(call handoff_lefs,$(1))" NETLIST=$(HANDOFF_DIR)/netlist/$(1).v SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef \
	  MODE_SDCS="$(call handoff_mode_sdcs,$(1),$(2))" MODE_VARS="$(call handoff_mode_vars,$(1),$(2))" \
	  SIGNOFF_HELPER=$(SIGNOFF_HELPER) ROOT=$(ROOT) RESULT=$$@.new \
	  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_timing.tcl > $$@.log 2>&1 \
	  || { echo "HANDOFF FAIL: no sign-off timing of $(1) $(2) $(3), see $$@.log"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

handoff_check_timing_$(1)_$(2)_$(3): $(HANDOFF_WORK)/timing/$(1)_$(2)_$(3).signoff $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc \
  $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/spef/$(1)_$(3).spef $(call handoff_macro_views,$(1),$(3))
	$$(call handoff_run,timing_$(1)_$(2)_$(3),env SIDE=handoff LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	  LIBS="$(call handoff_libs,$(1),$(3))" NETLIST=$(HANDOFF_DIR)/netlist/$(1).v \
	  SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc \
	  REFERENCE=$(HANDOFF_WORK)/timing/$(1)_$(2)_$(3).signoff TOLERANCE=$(HANDOFF_TIMING_TOLERANCE) \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/check_handoff_timing.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(eval $(call handoff_timing_check,$(level),$(mode),$(corner))))))

# Every check runs, even after one fails, and the verdict names each.
handoff_check:
	@rm -f $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/$(check).log)
	@$(MAKE) --no-print-directory -k -f $(HANDOFF_MAKEFILE) ROOT=$(ROOT) $(addprefix handoff_check_,$(HANDOFF_CHECKS)); \
	  status=$$?; failed=""; \
	  for check in $(HANDOFF_CHECKS); do \
	    grep -q '^HANDOFF [A-Z]* PASS' $(HANDOFF_WORK)/$$check.log 2>/dev/null || failed="$$failed $$check"; \
	  done; \
	  if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	  echo "HANDOFF PASS: $(words $(HANDOFF_CHECKS)) checks of $(HANDOFF_DIR)"
