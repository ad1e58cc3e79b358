# Top level: the partition is a hardened macro, read by its LEF and Liberty.
# Included by the root Makefile after tools/flow.mk when DESIGN is monal_pe.

DESIGN_JSON := design.json
PARTITION_RTL := rtl/search_partition.sv $(wildcard rtl/part_*.sv)
RTL_FILES := $(filter-out $(PARTITION_RTL), $(if $(wildcard $(DESIGN_JSON)), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# views written by the partition's own flow
PARTITION_RESULTS ?= $(ROOT)/build/search_partition/views
PARTITION_LEF ?= $(PARTITION_RESULTS)/search_partition.lef
PARTITION_SLOW_LIB ?= $(PARTITION_RESULTS)/search_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_RESULTS)/search_partition_fast.lib
PARTITION_TYP_LIB ?= $(PARTITION_RESULTS)/search_partition_typ.lib

# The macro lists feed synthesis, layout, timing and pictures alike, so the
# partition joins them behind the SRAMs.
SRAM_LEFS += $(PARTITION_LEF)
SRAM_SLOW_LIBS += $(PARTITION_SLOW_LIB)
SRAM_FAST_LIBS += $(PARTITION_FAST_LIB)
SRAM_TYP_LIBS += $(PARTITION_TYP_LIB)
export PARTITION_LEF PARTITION_SLOW_LIB PARTITION_FAST_LIB

# a new partition view reruns the top from synthesis
LEVEL_VIEWS := $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
PARTITION_GDS ?= $(PARTITION_RESULTS)/search_partition.gds
export PARTITION_GDS

# the partition copies whose view is compared with flat timing pin by pin
export BOUNDARY_INSTANCES = u_part0 u_part1 u_part2 u_part3
