# Simulation in poppy of both levels' final netlists with the layout's delays:
# the scan shift through every chain and the memory BIST, each at the slow
# and the fast corner, on SDF that laypnr writes from the final databases.
# Run from the repository's root as
#   make -f tools/sdf_sim.mk sdf_sim
# or one part of it (sdf_scan, sdf_bist, sdf_bist_slow, sdf_scan_monal_pe_fast).
# The root Makefile may include this file; its default goal is then kept.

SDF_SIM_GOAL := $(.DEFAULT_GOAL)
SDF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ROOT ?= $(CURDIR)
POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
SDF_THREADS ?= 4
SDF_TIMEOUT ?= 7200
SDF_SEED ?= 1
SDF_DIR ?= $(ROOT)/build/sdf_sim

# The scan bench's clock needs its start value in its declaration. Set by
# an assignment at time 0, the annotated run sees a falling edge there and
# every chain loses its first bit.
SDF_SCAN_BENCH ?= $(ROOT)/tb/scan/scan_shift_tb.sv

# functional clocks of the bench, as the functional constraints set them
SDF_PERIOD_NS ?= 8.0
SDF_PIX_NS ?= 40.0

# With the layout's delays an east output changes after the rising edge of
# axil_aclk that launched it; the port budget lets it come up to the
# axil_aclk period (two core periods) less the 7.2 ns outside.
SDF_EAST_WINDOW_NS := $(shell python3 -c 'print(round(2 * $(SDF_PERIOD_NS) - 7.2, 3))')

# A run stops at this many timing violations.
SDF_TCHK_LIMIT ?= 100000

# kit and final results
SDF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SDF_CELL_MODELS := $(SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SDF_SRAM_CORE := $(SDF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SDF_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SDF_PARTITION_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist
SDF_CELL_LIB_slow := $(SDF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SDF_CELL_LIB_fast := $(SDF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SDF_CELL_LIB_typ := $(SDF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SDF_SRAM_CORNER_slow := slow_1p08V_125C
SDF_SRAM_CORNER_fast := fast_1p32V_m55C
SDF_SRAM_CORNER_typ := typ_1p20V_25C
sdf_sram_libs = $(foreach sram,$(1),$(SDF_KIT)/sg13g2_sram/lib/$(sram)_$(SDF_SRAM_CORNER_$(2)).lib)
SDF_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

SDF_PARTITION_FINAL ?= $(ROOT)/build/search_partition/results/ihp-sg13g2/search_partition/base/6_final
SDF_TOP_FINAL ?= $(ROOT)/build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final
SDF_PARTITION_VIEWS ?= $(ROOT)/build/search_partition/views
SDF_COPIES := u_part0 u_part1 u_part2 u_part3
SDF_CORNERS := slow fast

# The slow corner simulates the late values of its file, the fast corner
# the early ones.
SDF_MTM_slow := max
SDF_MTM_fast := min

# one session a level writes both corners' SDF
SDF_WRITE_INPUTS := $(ROOT)/scripts/write_sdf.tcl $(ROOT)/flow/common/layer_rc.tcl $(ROOT)/flow/common/corner_spef.tcl
define write_sdf
	mkdir -p $(SDF_DIR)/sdf
	rm -f $@
	env STAGE_DB=$(2) ROOT=$(ROOT) SDF_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	  SLOW_LIBS="$(SDF_CELL_LIB_slow) $(call sdf_sram_libs,$(3),slow) $(4)" \
	  FAST_LIBS="$(SDF_CELL_LIB_fast) $(call sdf_sram_libs,$(3),fast) $(5)" \
	  RC_TCL=$(ROOT)/flow/common/layer_rc.tcl RCX_RULES=$(SDF_RCX_RULES) SDF_BASE=$(SDF_DIR)/sdf/$(1) SDF_CLOCKS="$(6)" \
	  $(LAYPNR) -no_splash -threads $(SDF_THREADS) -exit $(ROOT)/scripts/write_sdf.tcl > $(SDF_DIR)/sdf/$(1).log 2>&1 \
	  || { echo "FAIL SDF of $(1): see $(SDF_DIR)/sdf/$(1).log"; exit 1; }
	for corner in $(SDF_CORNERS); do test -s $(SDF_DIR)/sdf/$(1)_$$corner.sdf \
	  || { echo "FAIL SDF of $(1): no $$corner file"; exit 1; }; done
	touch $@
endef

$(SDF_DIR)/sdf/search_partition.done: $(SDF_PARTITION_FINAL).odb $(ROOT)/constraints/search_partition_func.sdc $(SDF_WRITE_INPUTS)
	$(call write_sdf,search_partition,$(SDF_PARTITION_FINAL).odb,$(SDF_PARTITION_SRAMS),,,)

$(SDF_DIR)/sdf/monal_pe.done: $(SDF_TOP_FINAL).odb $(ROOT)/constraints/monal_pe_func.sdc \
  $(SDF_PARTITION_VIEWS)/search_partition_slow.lib \
  $(SDF_PARTITION_VIEWS)/search_partition_fast.lib $(SDF_WRITE_INPUTS)
	$(call write_sdf,monal_pe,$(SDF_TOP_FINAL).odb,$(SDF_SRAMS),$(SDF_PARTITION_VIEWS)/search_partition_slow.lib,$(SDF_PARTITION_VIEWS)/search_partition_fast.lib,core_clk pix_clk)

# Files of a corner as the simulation reads them (tb/gate/sdf_prepare.py
# says why). The bench drives these inputs from clk and pix_clk.
SDF_CORE_INPUTS := mem_arready,mem_rvalid,mem_rdata,mem_rresp,mem_rlast,thru_in_valid,thru_in_data,thru_out_ready
SDF_PIX_INPUTS := pix_valid,pix_sof,pix_data
$(SDF_DIR)/sim/%.done: $(SDF_DIR)/sdf/search_partition.done $(SDF_DIR)/sdf/monal_pe.done \
  $(SDF_PARTITION_FINAL).v $(SDF_TOP_FINAL).v $(ROOT)/tb/gate/sdf_prepare.py
	mkdir -p $(@D)
	rm -f $@
	python3 $(ROOT)/tb/gate/sdf_prepare.py \
	  --partition-sdf $(SDF_DIR)/sdf/search_partition_$*.sdf --partition-netlist $(SDF_PARTITION_FINAL).v \
	  --partition-out $(@D)/search_partition_$*.sdf \
	  --top-sdf $(SDF_DIR)/sdf/monal_pe_$*.sdf --top-netlist $(SDF_TOP_FINAL).v --top-out $(@D)/monal_pe_$*.sdf \
	  --boundary-out $(@D)/boundary_$*.sdf \
	  --arrivals $(SDF_DIR)/sdf/monal_pe_arrival.txt --corner $* \
	  --inputs core_clk:$(SDF_CORE_INPUTS) --inputs pix_clk:$(SDF_PIX_INPUTS) --inputs-out $(@D)/inputs_$*.sdf \
	  --report $(@D)/prepare_$*.rpt || { echo "FAIL SDF of the $* corner not prepared"; exit 1; }
	touch $@

# The partition's scan runs read its file alone, which needs no top layout.
$(SDF_DIR)/sim/partition_%.done: $(SDF_DIR)/sdf/search_partition.done $(SDF_PARTITION_FINAL).v \
  $(ROOT)/tb/gate/sdf_prepare.py
	mkdir -p $(@D)
	rm -f $@
	python3 $(ROOT)/tb/gate/sdf_prepare.py \
	  --partition-sdf $(SDF_DIR)/sdf/search_partition_$*.sdf --partition-netlist $(SDF_PARTITION_FINAL).v \
	  --partition-out $(@D)/partition_$*.sdf --report $(@D)/prepare_partition_$*.rpt \
	  || { echo "FAIL SDF of the partition's $* corner not prepared"; exit 1; }
	touch $@

# annotations (scope, corner): the partition alone, and the top with the
# partition's file in every copy, then the wires across the copies' pins
sdf_partition_files = -sdf $(SDF_MTM_$(2)):$(1)=$(SDF_DIR)/sim/search_partition_$(2).sdf
sdf_top_files = -sdf $(SDF_MTM_$(2)):$(1)=$(SDF_DIR)/sim/monal_pe_$(2).sdf \
  $(foreach copy,$(SDF_COPIES),$(call sdf_partition_files,$(1).$(copy),$(2))) \
  -sdf $(SDF_MTM_$(2)):$(1)=$(SDF_DIR)/sim/boundary_$(2).sdf
SDF_TOP_FILE_COUNT := $(words monal_pe $(SDF_COPIES) boundary)
SDF_BIST_FILE_COUNT := $(words monal_pe $(SDF_COPIES) boundary inputs)

# Timing checks put unknowns on the flop they fail and are all written to a
# report; the verdict wants none of them after the first clock period.
POPPY_SDF = timeout $(SDF_TIMEOUT) $(POPPY) sim --threads $(SDF_THREADS) --build-threads $(SDF_THREADS) \
  --seed $(SDF_SEED) --cache $(SDF_DIR)/cache +neg_tchk -tchk_xgen -tchk_report_limit $(SDF_TCHK_LIMIT)
sdf_verdict = python3 $(ROOT)/tb/gate/check_sim.py --name $(2) --log $(1)/sim.log --status $$status --expect "$(3)"; \
  bench=$$?; python3 $(ROOT)/tb/gate/sdf_check.py --name $(2) --log $(1)/sim.log --files $(4) \
  --tchk-report $(1)/tchk.rpt --settle-ns $(5) --waivers $(ROOT)/tb/gate/sdf_waivers.tsv $(6) && test $$bench = 0

# the verdict reads the same SDF files, to name each violation's pin, and the
# netlists, for the waivers' conditions (annotations, corner)
sdf_check_files = --mtm $(SDF_MTM_$(2)) $(subst -sdf $(SDF_MTM_$(2)):,--sdf ,$(1))
sdf_partition_netlists = --netlist $(1)=$(SDF_PARTITION_FINAL).v
sdf_top_netlists = --netlist $(1)=$(SDF_TOP_FINAL).v \
  $(foreach copy,$(SDF_COPIES),--netlist $(1).$(copy)=$(SDF_PARTITION_FINAL).v)

# Each run takes a probe (folder, netlists) as a second top beside the
# bench, which records RESET_B at every flop for the held-in-clear waiver.
# The verdict wants the clear held for the run's longest clock period after
# the edge: 40 ns in the scan runs, and in the BIST runs the longer of
# axil_aclk (two core periods) and pix_clk.
sdf_clear_probe = python3 $(ROOT)/tb/gate/clear_probe.py $(2) --record $(1)/clear_record.txt --out $(1)/clear_probe.sv
sdf_clear_record = --clear-record $(1)/clear_record.txt --clear-window-ns $(2)
SDF_CLEAR_WINDOW_NS := $(shell python3 -c 'print(max(2 * $(SDF_PERIOD_NS), $(SDF_PIX_NS)))')

# scan shift (level, corner); the shift clock is the bench's 40 ns, as in
# the shift constraints
SDF_SCAN_NETLISTS_search_partition := $(SDF_PARTITION_FINAL).v
SDF_SCAN_SRAMS_search_partition := $(SDF_PARTITION_SRAMS)
SDF_SCAN_DEFINES_search_partition :=
SDF_SCAN_FILES_search_partition = -sdf $(SDF_MTM_$(1)):scan_shift_tb.dut=$(SDF_DIR)/sim/partition_$(1).sdf
SDF_SCAN_PREPARED_search_partition := partition_
SDF_SCAN_COUNT_search_partition := 1
SDF_SCAN_NETLIST_ARGS_search_partition = $(call sdf_partition_netlists,scan_shift_tb.dut)
SDF_SCAN_NETLISTS_monal_pe := $(SDF_TOP_FINAL).v $(SDF_PARTITION_FINAL).v
SDF_SCAN_SRAMS_monal_pe := $(SDF_SRAMS)
SDF_SCAN_DEFINES_monal_pe := +define+SCAN_TOP
SDF_SCAN_FILES_monal_pe = $(call sdf_top_files,scan_shift_tb.dut,$(1))
SDF_SCAN_PREPARED_monal_pe :=
SDF_SCAN_COUNT_monal_pe := $(SDF_TOP_FILE_COUNT)
SDF_SCAN_NETLIST_ARGS_monal_pe = $(call sdf_top_netlists,scan_shift_tb.dut)
SDF_SCAN_PERIOD_NS := 40

define sdf_scan_run
.PHONY: sdf_scan_$(1)_$(2)
sdf_scan_$(1)_$(2): $(SDF_DIR)/sim/$(SDF_SCAN_PREPARED_$(1))$(2).done
	rm -rf $(SDF_DIR)/scan_$(1)_$(2)
	mkdir -p $(SDF_DIR)/scan_$(1)_$(2)
	python3 $(ROOT)/tb/scan/scan_chains.py --top $(1) $$(addprefix --netlist ,$(SDF_SCAN_NETLISTS_$(1))) \
	  --liberty $(SDF_CELL_LIB_typ) $$(addprefix --liberty ,$$(call sdf_sram_libs,$(SDF_SCAN_SRAMS_$(1)),typ)) \
	  --include $(SDF_DIR)/scan_$(1)_$(2)/scan_chains.svh --report $(SDF_DIR)/scan_$(1)_$(2)/scan_chains.rpt
	$$(call sdf_clear_probe,$(SDF_DIR)/scan_$(1)_$(2),$$(SDF_SCAN_NETLIST_ARGS_$(1)))
	printf '%s\n' +incdir+$(SDF_DIR)/scan_$(1)_$(2) $(SDF_SCAN_DEFINES_$(1)) $(SDF_CELL_MODELS) $(SDF_SRAM_CORE) \
	  $$(foreach sram,$(SDF_SCAN_SRAMS_$(1)),$(SDF_KIT)/sg13g2_sram/verilog/$$(sram).v) $(SDF_SCAN_NETLISTS_$(1)) \
	  $(SDF_SCAN_BENCH) $(SDF_DIR)/scan_$(1)_$(2)/clear_probe.sv > $(SDF_DIR)/scan_$(1)_$(2)/sim.f
	status=0; $$(POPPY_SDF) -f $(SDF_DIR)/scan_$(1)_$(2)/sim.f --top scan_shift_tb --top clear_probe \
	  $$(call SDF_SCAN_FILES_$(1),$(2)) -tchk_report $(SDF_DIR)/scan_$(1)_$(2)/tchk.rpt \
	  > $(SDF_DIR)/scan_$(1)_$(2)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SDF_DIR)/scan_$(1)_$(2)/sim.log; \
	$$(call sdf_verdict,$(SDF_DIR)/scan_$(1)_$(2),$$@,PASS scan shift,$(SDF_SCAN_COUNT_$(1)),$(SDF_SCAN_PERIOD_NS),\
	  $$(call sdf_check_files,$$(call SDF_SCAN_FILES_$(1),$(2)),$(2)) $$(SDF_SCAN_NETLIST_ARGS_$(1)) \
	  $$(call sdf_clear_record,$(SDF_DIR)/scan_$(1)_$(2),$(SDF_SCAN_PERIOD_NS)))
endef

# BIST over AXI4-Lite (corner) at the functional clocks; the bench's inputs
# from clk and pix_clk come with their clock's mean arrival
# The function bench holds scan_en low through the whole BIST run
# (tb/monal_pe_tb.sv gives it no other value).
SDF_BIST_SCAN_ENABLE := scan_en
SDF_BENCH_FILES = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
define sdf_bist_run
.PHONY: sdf_bist_$(1)
sdf_bist_$(1): $(SDF_DIR)/sim/$(1).done
	rm -rf $(SDF_DIR)/bist_$(1)
	mkdir -p $(SDF_DIR)/bist_$(1)
	$$(call sdf_clear_probe,$(SDF_DIR)/bist_$(1),$$(call sdf_top_netlists,monal_pe_tb.dut))
	cd $(ROOT) && status=0; $$(POPPY_SDF) -f tb/gate/kit_models.f --timescale 1ns/1ps \
	  $(SDF_TOP_FINAL).v $(SDF_PARTITION_FINAL).v rtl/monal_pkg.sv $$(SDF_BENCH_FILES) \
	  $(SDF_DIR)/bist_$(1)/clear_probe.sv --top monal_pe_tb --top clear_probe \
	  +test=bist +period_ns=$(SDF_PERIOD_NS) +pix_ns=$(SDF_PIX_NS) +east_window_ns=$(SDF_EAST_WINDOW_NS) \
	  $$(call sdf_top_files,monal_pe_tb.dut,$(1)) \
	  -sdf $(SDF_MTM_$(1)):monal_pe_tb.dut=$(SDF_DIR)/sim/inputs_$(1).sdf -tchk_report $(SDF_DIR)/bist_$(1)/tchk.rpt \
	  > $(SDF_DIR)/bist_$(1)/sim.log 2>&1 || status=$$$$?; \
	$$(call sdf_verdict,$(SDF_DIR)/bist_$(1),$$@,BENCH PASS,$(SDF_BIST_FILE_COUNT),$(SDF_PERIOD_NS),\
	  $$(call sdf_check_files,$$(call sdf_top_files,monal_pe_tb.dut,$(1)) \
	  -sdf $(SDF_MTM_$(1)):monal_pe_tb.dut=$(SDF_DIR)/sim/inputs_$(1).sdf,$(1)) \
	  $$(call sdf_top_netlists,monal_pe_tb.dut) --scan-enable-low $(SDF_BIST_SCAN_ENABLE) \
	  $$(call sdf_clear_record,$(SDF_DIR)/bist_$(1),$(SDF_CLEAR_WINDOW_NS)))
endef

$(foreach level,search_partition monal_pe,$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_scan_run,$(level),$(corner)))))
$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_bist_run,$(corner))))

SDF_SCAN_RUNS := $(foreach level,search_partition monal_pe,$(addprefix sdf_scan_$(level)_,$(SDF_CORNERS)))
SDF_BIST_RUNS := $(addprefix sdf_bist_,$(SDF_CORNERS))

# Runs share the compile cache and each takes the thread budget, so they go
# one after another; all of them run even when one fails.
.PHONY: sdf_sim sdf_scan sdf_bist
sdf_scan sdf_bist sdf_sim: SDF_GOALS = $(if $(filter sdf_scan,$@),$(SDF_SCAN_RUNS),$(if $(filter sdf_bist,$@),$(SDF_BIST_RUNS),$(SDF_SCAN_RUNS) $(SDF_BIST_RUNS)))
sdf_scan sdf_bist sdf_sim:
	@$(MAKE) --no-print-directory -k -j1 -f $(SDF_MAKEFILE) $(SDF_GOALS) \
	  && echo "PASS $@: $(SDF_GOALS)" || { echo "FAIL $@"; exit 1; }

.DEFAULT_GOAL := $(SDF_SIM_GOAL)
