# Checks of every landing, run by .ci/run as 'make ci'. Each sign-off run has
# a folder of its own under build/ci, since a run empties its folder first.

CI_DIR := build/ci
KIT_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOORPLAN_LEFS := --lef $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --lef $(KIT_LEF_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(KIT_LEF_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  --lef $(KIT_LEF_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef build/search_partition/views/search_partition.lef
LEVEL_BASE = build/$(1)/results/ihp-sg13g2/$(1)/base
LEVEL_REPORTS = build/$(1)/reports/ihp-sg13g2/$(1)/base

# The partition has one functional mode in its report; the top's modes are
# timed one session a mode and corner, because test_mode selects its resets.
SLACK_REPORTS_search_partition := --report $(call LEVEL_REPORTS,search_partition)/6_final_timing.rpt
SLACK_REPORTS_monal_pe := $(foreach mode,func srch_off shift,$(foreach corner,slow fast, \
  --mode-report $(call LEVEL_REPORTS,monal_pe)/6_final_$(mode)_$(corner).rpt))

.PHONY: ci ci-function ci-search_partition ci-monal_pe
ci: ci-function ci-search_partition ci-monal_pe

# function: design, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/monal_pe.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_DIR)/monal_pe_function
	signoff run signoff/search_partition.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/search_partition_function

# each level at full size through routing, its equivalence with the RTL, the
# floorplan and scan targets, its constraints on the placed layout, and the
# routed layout's legality, supplies and nets
ci-search_partition ci-monal_pe: ci-%:
	$(MAKE) DESIGN=$* finish $(if $(filter search_partition,$*),views)
	$(MAKE) DESIGN=$* equiv
	python3 scripts/check_floorplan.py --level $* --def $(call LEVEL_BASE,$*)/3_place.def \
	  $(FLOORPLAN_LEFS) --config flow/$*/config.mk --scan
	$(if $(filter monal_pe,$*),$(MAKE) DESIGN=$* modes)
	python3 scripts/check_slack.py --level $* $(SLACK_REPORTS_$*)
	signoff run signoff/$*.toml --early $(call LEVEL_BASE,$*)/3_place.def -j $(NUM_CORES) --out $(CI_DIR)/$*_early
	signoff run signoff/$*.toml --only placement,macros,grid,routing,antenna -j $(NUM_CORES) --out $(CI_DIR)/$*_layout

ci-monal_pe: ci-search_partition

# the project's own checks of the final netlists and layouts, after both
# levels are routed: supplies and clamps, flat timing, utilization, scan
# shift through every chain, the four-state runs of the netlist (X after
# reset, BIST), the clock-gating runs on the RTL, and the hand-off views. The power-cycle runs take the RTL
# here, with every partition register and bank word lost while VDD_SRCH is
# off, from three seeds (seconds each); on the netlist they take 40 to 100
# minutes a run and a seed, which CI's time has no room for, so they run in
# 'make signoff'.
.PHONY: ci-own
ci: ci-own
ci-own: ci-monal_pe
	$(MAKE) -k supplies wide_space flat_timing utilization scan_shift netlist_xcheck netlist_bist rtl_power gating_sim handoff

# The kit's recommended rule TM2.bR on the top's final GDS, by the own deck
# that sign-off also runs (the partition draws no TopMetal2); strict, it
# ends in an error on any marker or on an empty layer.
.PHONY: wide_space
wide_space:
	mkdir -p build/wide_space
	klayout -b -r signoff/rules/tm2_wide_space.drc -rd input=$(call LEVEL_BASE,monal_pe)/6_final.gds \
	  -rd top_cell=monal_pe -rd report=build/wide_space/monal_pe.lyrdb -rd strict=1 > build/wide_space/monal_pe.log 2>&1 \
	  && grep 'TM2.bR in' build/wide_space/monal_pe.log && echo "WIDE SPACE PASS" \
	  || { grep -h 'TM2.bR\|ERROR' build/wide_space/monal_pe.log; echo "WIDE SPACE FAIL: see build/wide_space/monal_pe.log"; exit 1; }

# Whole sign-off of every level, partition first, from a clean checkout.
# It runs outside CI; its failures are the next work. The six power-cycle
# runs of the final netlist (two runs, three seeds) and the simulations with
# the layout's delays (sdf_sim, one after the other) go beside the two
# sign-off runs, at most four power-cycle runs at a time: all six beside the
# top's sign-off left 2.3 GB free of 48 GB (power6). Sign-off takes
# NUM_CORES threads and each simulation 4. The other own checks follow,
# since the summed static drop reads both sign-off runs.
.PHONY: signoff signoff_levels
signoff:
	$(MAKE) DESIGN=search_partition finish views
	$(MAKE) DESIGN=monal_pe finish
	$(MAKE) -j 6 -k signoff_levels netlist_power sdf_sim
	$(MAKE) -k layout_checks wide_space scan_shift netlist_xcheck netlist_bist handoff compare_boundary

signoff_levels:
	signoff run signoff/search_partition.toml -j $(NUM_CORES) --out build/signoff/search_partition
	signoff run signoff/monal_pe.toml -j $(NUM_CORES) --out build/signoff/monal_pe
