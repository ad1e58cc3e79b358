# Scan shift simulation of both levels' final netlists in poppy.
# Runs from the repository root, included by the root Makefile or alone:
#   make -f tools/scan_shift.mk scan_shift

ROOT ?= $(CURDIR)
POPPY ?= poppy
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 600
SCAN_WORK ?= $(ROOT)/build/scan_work
SCAN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELL_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_CELL_LIB := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_CORE := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
scan_sram_models = $(foreach macro,$(1),$(SCAN_KIT)/sg13g2_sram/verilog/$(macro).v)
scan_sram_libs = $(foreach macro,$(1),--liberty $(SCAN_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

SCAN_PARTITION_NETLIST ?= $(ROOT)/build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.v
SCAN_TOP_NETLIST ?= $(ROOT)/build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.v

# netlists, macros and bench defines of each level; the top's netlist holds
# the partition as a black box, so the partition's netlist joins it
SCAN_NETLISTS_search_partition := $(SCAN_PARTITION_NETLIST)
SCAN_MACROS_search_partition := RM_IHPSG13_1P_256x64_c2_bm_bist
SCAN_DEFINES_search_partition :=
SCAN_NETLISTS_monal_pe := $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
SCAN_MACROS_monal_pe := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SCAN_DEFINES_monal_pe := +define+SCAN_TOP
SCAN_LEVELS := search_partition monal_pe

# The kit's cell models run from unknown with -nospecify, so every delay is
# zero. poppy still gives each flop the data from before a clock edge that
# reaches it behind buffers or a gate, so Q needs no added delay. A lost bit
# would show as a chain one flop short.
define scan_shift_level
	rm -rf $(SCAN_WORK)/$(1)
	mkdir -p $(SCAN_WORK)/$(1)
	python3 $(ROOT)/tb/scan/scan_chains.py --top $(1) \
	  $(addprefix --netlist ,$(SCAN_NETLISTS_$(1))) \
	  --liberty $(SCAN_CELL_LIB) $(call scan_sram_libs,$(SCAN_MACROS_$(1))) \
	  --include $(SCAN_WORK)/$(1)/scan_chains.svh --report $(SCAN_WORK)/$(1)/scan_chains.rpt
	printf '%s\n' +incdir+$(SCAN_WORK)/$(1) $(SCAN_DEFINES_$(1)) $(SCAN_CELL_MODELS) $(SCAN_SRAM_CORE) \
	  $(call scan_sram_models,$(SCAN_MACROS_$(1))) $(SCAN_NETLISTS_$(1)) \
	  $(ROOT)/tb/scan/scan_shift_tb.sv > $(SCAN_WORK)/$(1)/sim.f
	cd $(SCAN_WORK)/$(1) && timeout $(SCAN_TIMEOUT) $(POPPY) sim -f sim.f --top scan_shift_tb -nospecify \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache cache > sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|PASS|FAIL|ERROR)' sim.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 sim.log; echo "FAIL scan shift $(1): simulator exit $$status"; exit 1; fi
	grep -q '^PASS scan shift' $(SCAN_WORK)/$(1)/sim.log || { echo "FAIL scan shift $(1): no PASS line"; exit 1; }
endef

.PHONY: scan_shift $(addprefix scan_shift_,$(SCAN_LEVELS))
$(addprefix scan_shift_,$(SCAN_LEVELS)): scan_shift_%:
	$(call scan_shift_level,$*)

# both levels run even when the first fails
scan_shift:
	@$(MAKE) --no-print-directory -k -f $(SCAN_MAKEFILE) $(addprefix scan_shift_,$(SCAN_LEVELS)) \
	  && echo "PASS scan_shift: every chain of both levels" \
	  || { echo "FAIL scan_shift"; exit 1; }
