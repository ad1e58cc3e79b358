# Four-state simulation in poppy of the final netlists, and of the RTL for
# comparison. Run from the repository's root as
#   make -f tools/netlist_sim.mk netlist_xcheck
# (or netlist_bist, netlist_power, rtl_xcheck, rtl_power). The root Makefile
# may include this file; its default goal is then left as it was.

NETLIST_SIM_GOAL := $(.DEFAULT_GOAL)

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 3600
SIM_SEED ?= 1
XSIM_DIR ?= build/gate_sim
TOP_NETLIST ?= build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.v
PARTITION_NETLIST ?= build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.v
POWER_RUNS ?= power_search power
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# A netlist runs without the timing blocks of the kit's models, and every
# register then starts unknown unless -initreg gives it a value.
POPPY_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -f tb/gate/kit_models.f
POPPY_NETLIST = $(POPPY_SIM) -nospecify --timescale 1ns/1ps $(TOP_NETLIST) $(PARTITION_NETLIST)

# always-on register list (folder, scope of the design, netlist or rtl names)
flop_list = python3 tb/gate/flop_list.py --netlist $(TOP_NETLIST) --kit $(KIT_CELL_MODELS) \
  --scope $(2) --names $(3) --out $(1)/aon_flops.svh || { echo "$@ FAIL: no register list"; exit 1; }

# The simulator's exit status goes to the verdict, which also wants its own
# pass lines in the log (folder, name).
verdict = python3 tb/gate/check_sim.py --name $(2) --log $(1)/$(2).log --status $$status

.PHONY: netlist_xcheck rtl_xcheck netlist_bist netlist_power rtl_power

netlist_xcheck rtl_xcheck: SIM_FOLDER = $(XSIM_DIR)/$@
netlist_xcheck: SIM_DESIGN = $(POPPY_NETLIST)
rtl_xcheck: SIM_DESIGN = $(POPPY_SIM) $(SIM_RTL_FILES)
netlist_xcheck rtl_xcheck: %_xcheck:
	mkdir -p $(SIM_FOLDER)
	$(call flop_list,$(SIM_FOLDER),monal_pe_xcheck_tb.dut,$*)
	status=0; $(SIM_DESIGN) -f tb/gate/xcheck.f +incdir+$(SIM_FOLDER) +define+XMON_DUT=monal_pe_xcheck_tb.dut \
	  --top monal_pe_xcheck_tb --top monal_pe_xmon > $(SIM_FOLDER)/$@.log 2>&1 || status=$$?; \
	$(call verdict,$(SIM_FOLDER),$@) --expect "XCHECK PASS" --expect "XMON PASS"

netlist_bist:
	mkdir -p $(XSIM_DIR)/$@
	status=0; $(POPPY_NETLIST) rtl/monal_pkg.sv $(SIM_BENCH_FILES) --top monal_pe_tb +test=bist \
	  > $(XSIM_DIR)/$@/$@.log 2>&1 || status=$$?; \
	$(call verdict,$(XSIM_DIR)/$@,$@) --expect "BENCH PASS"

# The power runs start every register at a random value and the always-on
# SRAMs with random words. Each partition copy loses every register and bank
# word while VDD_SRCH is off (tb/gate/search_partition_power_x.sv), so the
# partitions are the only source of unknown values. Each run goes once a
# seed, which also seeds the bench. On one thread a netlist run of
# power_search takes about 40 minutes and one of power nearly two hours.
# Every run and seed has a folder of its own, so that make -j runs them side
# by side, each on one core for the simulation.
# POWER_PLUSARGS takes the plusargs of the failure demonstrations.
POWER_SEEDS ?= 1 2 3
POWER_PLUSARGS ?=
power_targets = $(foreach seed,$(POWER_SEEDS),$(foreach run,$(POWER_RUNS),$(1)_power_$(run)_seed$(seed)))

netlist_power: $(call power_targets,netlist)
	@echo "$@ PASS"

rtl_power: $(call power_targets,rtl)
	@echo "$@ PASS"

define power_seed
$(1)_power_$(2)_seed$(3): SIM_SEED = $(3)
$(1)_power_$(2)_seed$(3): SIM_TEST = $(2)
endef
$(foreach variant,netlist rtl,$(foreach run,$(POWER_RUNS),$(foreach seed,$(POWER_SEEDS),\
  $(eval $(call power_seed,$(variant),$(run),$(seed))))))

# partition register list (folder, netlist or rtl names)
part_flops = python3 tb/gate/part_flops.py --netlist $(PARTITION_NETLIST) --kit $(KIT_CELL_MODELS) \
  --names $(2) --out $(1)/part_flops.svh || { echo "$@ FAIL: no partition register list"; exit 1; }

define power_run
	mkdir -p $(SIM_FOLDER)
	$(call flop_list,$(SIM_FOLDER),monal_pe_tb.dut,$(SIM_NAMES))
	$(call part_flops,$(SIM_FOLDER),$(SIM_NAMES))
	status=0; $(SIM_DESIGN) $(SIM_BENCH_FILES) -f tb/gate/power.f +incdir+$(SIM_FOLDER) \
	  --top monal_pe_tb --top monal_pe_xmon --top monal_pe_power_x +test=$(SIM_TEST) +seed=$(SIM_SEED) \
	  $(POWER_PLUSARGS) > $(SIM_FOLDER)/$@.log 2>&1 || status=$$?; \
	$(call verdict,$(SIM_FOLDER),$@) --expect "BENCH PASS" --expect "XMON PASS" --expect "POWERX PASS"
endef

netlist_power_%: SIM_FOLDER = $(XSIM_DIR)/netlist_power/$(SIM_TEST)_seed$(SIM_SEED)
netlist_power_%: SIM_NAMES = netlist
netlist_power_%: SIM_TIMEOUT = 10800
netlist_power_%: SIM_DESIGN = $(POPPY_NETLIST) --build-threads $(SIM_THREADS) -initreg random:$(SIM_SEED) rtl/monal_pkg.sv +define+XMON_NETLIST
netlist_power_%:
	$(power_run)

rtl_power_%: SIM_FOLDER = $(XSIM_DIR)/rtl_power/$(SIM_TEST)_seed$(SIM_SEED)
rtl_power_%: SIM_NAMES = rtl
rtl_power_%: SIM_DESIGN = $(POPPY_SIM) --build-threads $(SIM_THREADS) --x-initial 0 $(SIM_RTL_FILES)
rtl_power_%:
	$(power_run)

.DEFAULT_GOAL := $(NETLIST_SIM_GOAL)
