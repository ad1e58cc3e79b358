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

DESIGN_JSON := $(firstword $(wildcard designs/$(DESIGN).json) design.json)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
FUNC_SDC := constraints/$(DESIGN)_func.sdc
FLOW_CONFIG := flow/$(DESIGN)/config.mk
SYNTH_KEEP_MODULES := $(shell sed -n 's/^export SYNTH_KEEP_MODULES *= *//p' $(FLOW_CONFIG))

include tools/flow.mk
-include tools/$(DESIGN).mk

# stage inputs
SYNTH_INPUTS := $(DESIGN_JSON) $(FLOW_CONFIG) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk $(LEVEL_VIEWS)
FLOORPLAN_INPUTS := tools/flow.mk $(FLOW_CONFIG) $(FUNC_SDC) $(LEVEL_VIEWS) $(sort $(wildcard flow/common/*.tcl)) \
  $(sort $(wildcard flow/$(DESIGN)/floorplan*.tcl flow/$(DESIGN)/macro*.tcl flow/$(DESIGN)/pdn*.tcl))
PLACE_INPUTS := $(sort $(wildcard flow/$(DESIGN)/pins*.tcl flow/$(DESIGN)/place*.tcl))
CTS_INPUTS := $(sort $(wildcard flow/$(DESIGN)/cts*.tcl))
ROUTE_INPUTS := $(sort $(wildcard flow/$(DESIGN)/route*.tcl tools/route*.tcl))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO_INPUTS := $(sort $(wildcard flow/$(DESIGN)/eco*.tcl)) flow/common/eco_hold.tcl flow/common/eco_check.tcl \
  $(SIGNOFF_CONFIG) $(sort $(wildcard constraints/$(DESIGN)_*.sdc))
FINISH_AFTER := eco
VIEW_SDC := constraints/$(DESIGN)_views.sdc
VIEWS_INPUTS := $(VIEW_SDC) $(wildcard constraints/$(DESIGN)_view_derates.sdc) flow/common/write_views.tcl \
  flow/common/corner_spef.tcl flow/common/layer_rc.tcl scripts/merge_view_checks.py
VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: all synth floorplan place cts route eco finish views image final_image clean FORCE
all:
	$(MAKE) DESIGN=search_partition finish views final_image
	$(MAKE) DESIGN=monal_pe finish views image final_image

synth: $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/floorplan.done
place: $(STAMP_DIR)/place.done
cts: $(STAMP_DIR)/cts.done
route: $(STAMP_DIR)/route.done
eco: $(STAMP_DIR)/eco.done
finish: $(STAMP_DIR)/finish.done
views: $(STAMP_DIR)/views.done
image: $(RESULTS_DIR)/3_place.png
final_image: $(RESULTS_DIR)/6_final.png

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

$(STAMP_DIR)/cts.hash: $(STAMP_DIR)/place.done FORCE
	$(call update_hash,$(STAMP_DIR)/place.hash $(CTS_INPUTS))

$(STAMP_DIR)/route.hash: $(STAMP_DIR)/cts.done FORCE
	$(call update_hash,$(STAMP_DIR)/cts.hash $(ROUTE_INPUTS))

$(STAMP_DIR)/eco.hash: $(STAMP_DIR)/route.done FORCE
	$(call update_hash,$(STAMP_DIR)/route.hash $(ECO_INPUTS))

$(STAMP_DIR)/finish.hash: $(STAMP_DIR)/$(FINISH_AFTER).done FORCE
	$(call update_hash,$(STAMP_DIR)/$(FINISH_AFTER).hash)

$(STAMP_DIR)/views.hash: $(STAMP_DIR)/finish.done FORCE
	$(call update_hash,$(STAMP_DIR)/finish.hash $(VIEWS_INPUTS))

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

# clock tree, then timing repair against the propagated clock
$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.hash
	rm -f $(RESULTS_DIR)/4_* $(LOG_DIR)/4_* $(REPORTS_DIR)/4_*
	$(call run_layout,do-cts,4_cts_make)
	$(call write_def,4_cts)
	$(call report_timing,4_cts,clocked)
	touch $@

# global route with repair and antenna diodes, detailed route, filler cells
$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.hash
	rm -f $(RESULTS_DIR)/5_* $(LOG_DIR)/5_* $(REPORTS_DIR)/5_*
	$(call run_layout,do-route,5_route_make)
	$(call write_def,5_route)
	$(call report_timing,5_route,routed)
	touch $@

# ECO on the routed database: setup and limits at the slow corner in func
# where the level has a script for it, then hold at the fast corner in every
# mode with setup kept at the slow one, then each mode at each corner timed
# on its own, which stops the build on any negative slack. The routed
# database is kept as 5_3_routed.odb, and the ECO's result becomes the
# 5_route.odb that the finish stage reads.
ECO_MODES := $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]; \
  print(" ".join("%s {%s} {%s}" % (mode["name"], " ".join("$(ROOT)/" + sdc for sdc in mode["sdc"]), \
  " ".join(key + " " + value for key, value in mode.get("vars", {}).items())) for mode in modes))')
ECO_MODE_NAMES := $(shell python3 -c 'import tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]))')
ECO_SETUP_MARGIN := $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' $(FLOW_CONFIG))
ECO_HOLD_MARGIN := 0.08
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.hash
	test -f $(RESULTS_DIR)/5_3_routed.odb || cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_3_routed.odb
	rm -f $(RESULTS_DIR)/5_4_eco* $(RESULTS_DIR)/5_5_eco* $(LOG_DIR)/5_4_eco* $(LOG_DIR)/5_5_eco* $(REPORTS_DIR)/5_6_check*
	$(if $(wildcard flow/$(DESIGN)/eco.tcl),$(call run_eco,eco.tcl,5_3_routed.odb,5_4_eco.odb,$(FUNC_SDC),slow,1.12), \
	  cp $(RESULTS_DIR)/5_3_routed.odb $(RESULTS_DIR)/5_4_eco.odb)
	$(call run_eco_hold,5_4_eco.odb,5_5_eco_hold.odb)
	$(foreach mode,$(ECO_MODE_NAMES),$(call run_eco_check,$(mode),slow,1.12,$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)) &&) true
	$(foreach mode,$(ECO_MODE_NAMES),$(call run_eco_check,$(mode),fast,0.88,$(KIT_FAST_LIB) $(SRAM_FAST_LIBS)) &&) true
	cp $(RESULTS_DIR)/5_5_eco_hold.odb $(RESULTS_DIR)/5_route.odb
	$(call write_def,5_route)
	$(call report_timing,5_5_eco_hold,routed)
	touch $@

# final database, DEF, netlist and the GDS merged with the SRAMs'
$(STAMP_DIR)/finish.done: $(STAMP_DIR)/finish.hash
	rm -f $(RESULTS_DIR)/6_* $(LOG_DIR)/6_* $(REPORTS_DIR)/6_*
	$(call run_layout,do-finish do-gds,6_finish_make)
	$(call report_timing,6_final,routed)
	touch $@

# Views for the top: abstract LEF, one Liberty file a corner, and the GDS.
VIEW_STAGE := 6_final
$(STAMP_DIR)/views.done: $(STAMP_DIR)/views.hash
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call write_view,slow,$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS),lef)
	$(call write_view,typ,$(KIT_TYP_LIB) $(SRAM_TYP_LIBS))
	$(call write_view,fast,$(KIT_FAST_LIB) $(SRAM_FAST_LIBS))
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	touch $@

$(RESULTS_DIR)/3_place.png: $(STAMP_DIR)/place.done
	$(call save_image,3_6_place_repair_timing,$@)

$(RESULTS_DIR)/6_final.png: $(STAMP_DIR)/finish.done
	$(call save_image,6_final,$@)

# Equivalence of the latest saved stage with the RTL, run on every call. The
# reference is read from the RTL at this point, so the check stops when the
# synthesis inputs have changed since the netlist was made, rather than
# report a false difference.
.PHONY: equiv
equiv: $(STAMP_DIR)/place.done
	@cat $(SYNTH_INPUTS) | sha256sum | cmp -s - $(STAMP_DIR)/synth.hash || \
	  { echo "synthesis inputs changed since the last synthesis, run make again"; exit 1; }
	$(run_equivalence)

clean:
	rm -rf $(BUILD_DIR)

# Pin and tap maps of both levels, generated into doc/maps from the final
# layouts and committed.
LEVELS := search_partition monal_pe
level_results = build/$(1)/results/ihp-sg13g2/$(1)/base
level_results_reports = build/$(1)/reports/ihp-sg13g2/$(1)/base
.PHONY: maps
maps:
	$(MAKE) DESIGN=search_partition finish
	$(MAKE) DESIGN=monal_pe finish
	mkdir -p doc/maps
	$(foreach level,$(LEVELS),python3 scripts/write_maps.py --def $(call level_results,$(level))/6_final.def \
	  --level $(level) --pins doc/maps/$(level)_pins.rst --taps doc/maps/$(level)_taps.rst &&) true

# Feed points of the static drop for sign-off, generated into
# signoff/LEVEL_sources.toml from the final layouts and committed: the top's
# taps, and the crossings of its combs with the partition's pins.
.PHONY: sources
sources:
	$(MAKE) DESIGN=search_partition finish
	$(MAKE) DESIGN=monal_pe finish
	python3 scripts/power_sources.py --level monal_pe --top-def $(call level_results,monal_pe)/6_final.def \
	  --out signoff/monal_pe_sources.toml
	python3 scripts/power_sources.py --level search_partition --top-def $(call level_results,monal_pe)/6_final.def \
	  --block-def $(call level_results,search_partition)/6_final.def --instance u_part0 \
	  --out signoff/search_partition_sources.toml

# Hand-off to chip integration: GDS, abstract, timing models, netlists,
# parasitics, constraints, power intent and the maps of the top and the
# partition that it holds, gathered into build/handoff and each read back
# as integration reads it (scripts/handoff.mk, runs/handoff.rst).
.PHONY: handoff
handoff:
	$(MAKE) DESIGN=search_partition views
	$(MAKE) DESIGN=monal_pe views
	$(MAKE) handoff_views
	$(MAKE) handoff_check

include scripts/ci.mk
include scripts/compare.mk
include scripts/handoff.mk
-include tools/scan_shift.mk
-include tools/netlist_sim.mk
-include tools/layout_checks.mk
-include tools/sdf_sim.mk
-include tools/gating_sim.mk
include tools/equiv_release.mk

# Pictures of the routed top (the README's) and partition, scaled from the
# final images.
.PHONY: picture
picture:
	$(MAKE) DESIGN=monal_pe final_image
	$(MAKE) DESIGN=search_partition final_image
	convert build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.png -resize 640x -colors 64 runs/monal_pe_routed.png
	convert build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.png -resize 640x -colors 64 \
	  runs/search_partition_routed.png
