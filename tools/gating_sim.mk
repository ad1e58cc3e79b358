# Clock-gating runs of tb/gating in poppy, on the RTL, or on the final
# netlists with GATING_DESIGN=netlist. Run from the repository's root as
#   make -f tools/gating_sim.mk gating_sim
# or one run, such as gating_power_events_seed2. Each run has a folder of
# its own under GATING_DIR, so make -j can run them side by side.

GATING_SIM_GOAL := $(.DEFAULT_GOAL)

POPPY ?= poppy
GATING_THREADS ?= 2
GATING_TIMEOUT ?= 1800
GATING_DIR ?= build/gating_sim
GATING_DESIGN ?= rtl
GATING_SEEDS ?= 1 2 3
GATING_PLUSARGS ?=
GATING_RUNS := overlap_frame_seed1 $(foreach seed,$(GATING_SEEDS),power_events_seed$(seed)) \
  fault_in_flight_seed1 bist_window_seed1

GATING_TOP_NETLIST ?= build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.v
GATING_PARTITION_NETLIST ?= build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.v
GATING_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The function bench's models, without its top module
GATING_MODELS = $(filter-out tb/monal_pe_tb.sv,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

# The SRAM models' timing checks only warn at zero delay, so they are off.
GATING_SIM = timeout $(GATING_TIMEOUT) $(POPPY) sim --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) \
  -notimingchecks -f tb/gate/kit_models.f
GATING_DESIGN_rtl = $(GATING_RTL_FILES)
GATING_DESIGN_netlist = -nospecify --timescale 1ns/1ps $(GATING_TOP_NETLIST) $(GATING_PARTITION_NETLIST) rtl/monal_pkg.sv

.PHONY: gating_sim
gating_sim: $(addprefix gating_,$(GATING_RUNS))
	@echo "$@ PASS ($(GATING_DESIGN))"

# gating_RUN_seedN: run RUN with seed N
gating_%:
	mkdir -p $(GATING_DIR)/$(GATING_DESIGN)/$*
	status=0; $(GATING_SIM) $(GATING_DESIGN_$(GATING_DESIGN)) $(GATING_MODELS) tb/gating/gating_tb.sv \
	  --top gating_tb +test=$(shell echo $* | sed 's/_seed[0-9]*$$//') +seed=$(lastword $(subst _seed, ,$*)) \
	  $(GATING_PLUSARGS) > $(GATING_DIR)/$(GATING_DESIGN)/$*/$*.log 2>&1 || status=$$?; \
	python3 tb/gate/check_sim.py --name $@ --log $(GATING_DIR)/$(GATING_DESIGN)/$*/$*.log --status $$status \
	  --expect "GATING PASS"

.DEFAULT_GOAL := $(GATING_SIM_GOAL)
