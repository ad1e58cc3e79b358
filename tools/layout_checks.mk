# Checks of both levels' final layouts: flat timing, supplies, the summed
# IR drop and utilization. Read after tools/flow.mk, whose kit paths and
# LAYPNR it uses; laypnr runs the flat timing, Python the rest.

LAYOUT_CHECKS_DIR ?= $(ROOT)/build/layout_checks
LAYOUT_CHECK_THREADS ?= 4
TOP_FINAL = $(ROOT)/build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final
PARTITION_FINAL = $(ROOT)/build/search_partition/results/ihp-sg13g2/search_partition/base/6_final
LAYOUT_PARTITION_LEF ?= $(ROOT)/build/search_partition/views/search_partition.lef
LAYOUT_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
LAYOUT_LEFS = $(KIT_CELL_LEF) $(foreach sram,$(LAYOUT_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(LAYOUT_PARTITION_LEF)

.PHONY: layout_checks flat_timing supplies ir_sum utilization
layout_checks: flat_timing supplies ir_sum utilization

# Flat timing reads each level's netlist again from its final database,
# because 6_final.v leaves out the antenna diodes that 6_final.spef names.
FLAT_NETLISTS := $(LAYOUT_CHECKS_DIR)/monal_pe.v $(LAYOUT_CHECKS_DIR)/search_partition.v
$(LAYOUT_CHECKS_DIR)/monal_pe.v: $(TOP_FINAL).odb
$(LAYOUT_CHECKS_DIR)/search_partition.v: $(PARTITION_FINAL).odb
$(FLAT_NETLISTS): $(ROOT)/scripts/timing_netlist.tcl
	mkdir -p $(@D)
	env STAGE_DB=$(filter %.odb,$^) NETLIST=$@ $(LAYPNR) -no_splash -exit $(ROOT)/scripts/timing_netlist.tcl > $@.log 2>&1 \
	  || { echo "FLAT TIMING FAIL: no netlist from $(filter %.odb,$^), see $@.log"; rm -f $@; exit 1; }

# Sign-off times the slow corner on wires of 1.12 times the extracted
# capacitance and the fast one on 0.88 times, which its parasitics state in
# their C_UNIT line. Each level's SPEF is copied with that unit.
FLAT_C_UNIT_slow := 1.12
FLAT_C_UNIT_fast := 0.88
FLAT_SPEFS := $(foreach level,monal_pe search_partition,$(foreach corner,slow fast,$(LAYOUT_CHECKS_DIR)/$(level)_$(corner).spef))
# Each level's wires are extracted again from its final database with the
# kit's via resistances, as sign-off does; the flow's own 6_final.spef has a
# tenth of them.
KIT_SPEFS := $(LAYOUT_CHECKS_DIR)/monal_pe_kit.spef $(LAYOUT_CHECKS_DIR)/search_partition_kit.spef
$(LAYOUT_CHECKS_DIR)/monal_pe_kit.spef: $(TOP_FINAL).odb
$(LAYOUT_CHECKS_DIR)/search_partition_kit.spef: $(PARTITION_FINAL).odb
$(KIT_SPEFS): $(ROOT)/scripts/kit_spef.tcl $(ROOT)/flow/common/layer_rc.tcl
	mkdir -p $(@D)
	env STAGE_DB=$(filter %.odb,$^) SPEF=$@.new ROOT=$(ROOT) RCX_RULES=$(PLATFORM_RCX_RULES) \
	  $(LAYPNR) -no_splash -threads $(LAYOUT_CHECK_THREADS) -exit $(ROOT)/scripts/kit_spef.tcl > $@.log 2>&1 \
	  || { echo "FLAT TIMING FAIL: no parasitics from $(filter %.odb,$^), see $@.log"; rm -f $@.new; exit 1; }
	mv $@.new $@
$(LAYOUT_CHECKS_DIR)/monal_pe_%.spef: $(LAYOUT_CHECKS_DIR)/monal_pe_kit.spef
	mkdir -p $(@D)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_C_UNIT_$*) PF/' $< > $@.new
	head -n 40 $@.new | grep -q '^\*C_UNIT $(FLAT_C_UNIT_$*) PF$$' \
	  || { echo "FLAT TIMING FAIL: $< has no '*C_UNIT 1 PF' line"; exit 1; }
	mv $@.new $@
$(LAYOUT_CHECKS_DIR)/search_partition_%.spef: $(LAYOUT_CHECKS_DIR)/search_partition_kit.spef
	mkdir -p $(@D)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_C_UNIT_$*) PF/' $< > $@.new
	head -n 40 $@.new | grep -q '^\*C_UNIT $(FLAT_C_UNIT_$*) PF$$' \
	  || { echo "FLAT TIMING FAIL: $< has no '*C_UNIT 1 PF' line"; exit 1; }
	mv $@.new $@

# modes as sign-off lists them, as NAME:SDC,SDC:VAR=VALUE,VAR=VALUE
FLAT_MODES = $(shell python3 -c 'import tomllib; \
  modes = tomllib.load(open("signoff/monal_pe.toml", "rb"))["mode"]; \
  print(" ".join(m["name"] + ":" + ",".join(m["sdc"]) + ":" + ",".join(f"{k}={v}" for k, v in m.get("vars", {}).items()) for m in modes))')
flat_mode_name = $(word 1,$(subst :, ,$(1)))
flat_mode_sdcs = $(addprefix $(ROOT)/,$(subst $(comma), ,$(word 2,$(subst :, ,$(1)))))
flat_mode_vars = $(subst =, ,$(subst $(comma), ,$(word 3,$(subst :, ,$(1)))))
FLAT_LIBS_slow = $(KIT_SLOW_LIB) $(foreach sram,$(LAYOUT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(KIT_FAST_LIB) $(foreach sram,$(LAYOUT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
flat_stem = $(LAYOUT_CHECKS_DIR)/flat_$(call flat_mode_name,$(1))_$(2)
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(call flat_stem,$(mode),$(corner)).log))

# one session a mode and corner; a failed one does not stop the others
define flat_timing_run
	-env MODE=$(call flat_mode_name,$(1)) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" \
	  TOP=monal_pe PARTITION=search_partition PARTITION_CLOCK=clk PARTITIONS="u_part0 u_part1 u_part2 u_part3" \
	  TOP_NETLIST=$(LAYOUT_CHECKS_DIR)/monal_pe.v TOP_SPEF=$(LAYOUT_CHECKS_DIR)/monal_pe_$(2).spef \
	  PARTITION_NETLIST=$(LAYOUT_CHECKS_DIR)/search_partition.v PARTITION_SPEF=$(LAYOUT_CHECKS_DIR)/search_partition_$(2).spef \
	  MODE_SDCS="$(call flat_mode_sdcs,$(1))" MODE_VARS="$(call flat_mode_vars,$(1))" \
	  REPORT=$(call flat_stem,$(1),$(2)).rpt \
	  $(LAYPNR) -no_splash -threads $(LAYOUT_CHECK_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	  > $(call flat_stem,$(1),$(2)).log 2>&1

endef

flat_timing: $(FLAT_NETLISTS) $(FLAT_SPEFS)
	@test -n "$(FLAT_MODES)" || { echo "FLAT TIMING FAIL: no modes read from signoff/monal_pe.toml"; exit 1; }
	rm -f $(FLAT_LOGS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(call flat_timing_run,$(mode),$(corner))))
	@status=0; for log in $(FLAT_LOGS); do \
	  grep -h ' setup .* hold_tns \|^FAIL\|^FLAT TIMING' $$log || echo "FLAT TIMING FAIL $$log: the session left no verdict"; \
	  grep -q '^FLAT TIMING PASS' $$log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

supplies:
	python3 scripts/check_supplies.py --top-def $(TOP_FINAL).def --partition-def $(PARTITION_FINAL).def \
	  $(addprefix --lef ,$(LAYOUT_LEFS))

# the ir folders of the two levels' sign-off runs
IR_TOP ?= $(ROOT)/build/signoff/monal_pe/ir
IR_PARTITION ?= $(ROOT)/build/signoff/search_partition/ir
ir_sum:
	python3 scripts/check_ir_sum.py $(IR_TOP) $(IR_PARTITION)

utilization:
	@status=0; for level in search_partition monal_pe; do \
	  python3 scripts/check_utilization.py --level $$level \
	    --def $(ROOT)/build/$$level/results/ihp-sg13g2/$$level/base/6_final.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --config flow/$$level/config.mk --limits signoff/$$level.limits.toml || status=1; \
	done; exit $$status
