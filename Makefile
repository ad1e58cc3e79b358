# Monal-PE implementation flow

DESIGN ?= search_partition
NUM_CORES ?= 8

ROOT := $(CURDIR)
BUILD_DIR := $(ROOT)/build/$(DESIGN)
STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RESULTS_DIR := $(BUILD_DIR)/results/ihp-sg13g2/$(DESIGN)/base
LOG_DIR := $(BUILD_DIR)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS_DIR := $(BUILD_DIR)/reports/ihp-sg13g2/$(DESIGN)/base

DESIGN_JSON := designs/$(DESIGN).json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
FUNC_SDC := constraints/$(DESIGN)_func.sdc
FLOW_CONFIG := flow/$(DESIGN)/config.mk
SYNTH_KEEP_MODULES := $(shell sed -n 's/^export SYNTH_KEEP_MODULES *= *//p' $(FLOW_CONFIG))

include tools/flow.mk
-include tools/$(DESIGN).mk

# stage inputs
SYNTH_INPUTS := $(DESIGN_JSON) $(FLOW_CONFIG) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS := tools/flow.mk $(FLOW_CONFIG) $(FUNC_SDC) $(sort $(wildcard flow/common/*.tcl)) \
  $(sort $(wildcard flow/$(DESIGN)/floorplan*.tcl flow/$(DESIGN)/macro*.tcl flow/$(DESIGN)/pdn*.tcl))
PLACE_INPUTS := $(sort $(wildcard flow/$(DESIGN)/pins*.tcl flow/$(DESIGN)/place*.tcl))

.PHONY: all synth floorplan place image clean FORCE
all: place image

synth: $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/floorplan.done
place: $(STAMP_DIR)/place.done
image: $(RESULTS_DIR)/3_place.png

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a new date alone.
define update_hash
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMP_DIR)/synth.hash: FORCE
	$(call update_hash,$(SYNTH_INPUTS))

$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.done FORCE
	$(call update_hash,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS))

$(STAMP_DIR)/place.hash: $(STAMP_DIR)/floorplan.done FORCE
	$(call update_hash,$(STAMP_DIR)/floorplan.hash $(PLACE_INPUTS))

# synthesis
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.hash
	rm -rf $(SYNTH_DIR)
	$(run_synthesis)
	touch $@

# floorplan, macros, scan swap, taps and power grid
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.hash
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan,2_floorplan_make)
	$(call write_def,2_floorplan)
	touch $@

# global placement, pins, scan chains, repair and detailed placement
$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.hash
	rm -f $(RESULTS_DIR)/3_* $(LOG_DIR)/3_* $(REPORTS_DIR)/3_*
	$(call run_layout,do-place do-3_6_place_repair_timing,3_place_make)
	$(call write_def,3_place)
	$(call report_timing,3_place)
	$(call write_def,3_6_place_repair_timing)
	$(call report_timing,3_6_place_repair_timing)
	touch $@

$(RESULTS_DIR)/3_place.png: $(STAMP_DIR)/place.done
	$(call save_image,3_6_place_repair_timing,$@)

clean:
	rm -rf $(BUILD_DIR)
