# Flow against sign-off on one level's final layout: the flow's mode
# reports, the slews that OpenSTA gives on sign-off's parasitics, and the
# tables of scripts/compare_signoff.py. SIGNOFF_OUT names the sign-off run.
COMPARE_DIR = build/compare/$(DESIGN)
COMPARE_MODES = $(foreach mode,$(MODES),$(call mode_name,$(mode)))
signoff_corner_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(1)_*.spef))

define signoff_slews
	env LIBS="$(if $(filter slow,$(2)),$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS),$(KIT_FAST_LIB) $(SRAM_FAST_LIBS))" \
	  SIGNOFF_DB=$(SIGNOFF_OUT)/layout/final.odb SIGNOFF_SPEF=$(call signoff_corner_spef,$(2)) \
	  MODE_SDCS="$(call mode_sdcs,$(1))" MODE_VARS="$(call mode_vars,$(1))" \
	  TABLE=$(COMPARE_DIR)/$(call mode_name,$(1))_$(2).tsv \
	  $(OPENROAD) -no_splash -exit $(ROOT)/scripts/signoff_slews.tcl > $(COMPARE_DIR)/$(call mode_name,$(1))_$(2).log 2>&1

endef

.PHONY: compare_signoff
compare_signoff:
	@test -n "$(SIGNOFF_OUT)" || { echo "COMPARE FAIL: name the sign-off run as SIGNOFF_OUT"; exit 1; }
	@test -f $(SIGNOFF_OUT)/layout/final.odb || { echo "COMPARE FAIL: $(SIGNOFF_OUT) has no layout"; exit 1; }
	$(MAKE) DESIGN=$(DESIGN) modes MODE_REPORT_DIR=$(ROOT)/$(COMPARE_DIR)/flow
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call signoff_slews,$(mode),$(corner))))
	python3 scripts/compare_signoff.py --flow $(COMPARE_DIR)/flow --signoff $(SIGNOFF_OUT) --slews $(COMPARE_DIR) \
	  --modes $(COMPARE_MODES) --out $(COMPARE_DIR)/compare.rst

# The partition's timing view against flat timing, pin by pin, in every
# mode at both corners: no pin may read more than 20 ps better through the
# view.
.PHONY: compare_boundary
compare_boundary: flat_timing
	$(MAKE) DESIGN=monal_pe modes
	mkdir -p build/compare
	python3 scripts/compare_boundary.py --view $(call level_results_reports,monal_pe) --flat $(LAYOUT_CHECKS_DIR) \
	  --modes $(foreach mode,$(FLAT_MODES),$(call flat_mode_name,$(mode))) --clock-pins clk \
	  --out build/compare/boundary.rst
