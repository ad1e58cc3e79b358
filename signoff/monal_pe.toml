include = ["signoff/monal_pe.limits.toml", "signoff/monal_pe_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/monal_pe/synth/monal_pe.v"
def = "build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.def"
gds = "build/monal_pe/results/ihp-sg13g2/monal_pe/base/6_final.gds"

# modes: the scan controls are left free in the layout flow and held here
[[mode]]
name = "func"
sdc = ["constraints/monal_pe_func.sdc"]
vars = { SCAN_HELD = "1" }

[[mode]]
name = "srch_off"
sdc = ["constraints/monal_pe_func.sdc", "constraints/monal_pe_srch_off.sdc"]
vars = { SCAN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/monal_pe_shift.sdc"]

# SRAMs of the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the hardened search partition, from its own run
[[macro]]
name = "search_partition"
lef = "build/search_partition/views/search_partition.lef"
gds = "build/search_partition/views/search_partition.gds"
lib = { slow = "build/search_partition/views/search_partition_slow.lib", fast = "build/search_partition/views/search_partition_fast.lib", typical = "build/search_partition/views/search_partition_typ.lib" }

# scan chains of the top are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's eight chains are swapped and stitched after the floorplan"

# power on the peak window of the workload: the refine's compute phase while
# all four partitions search
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
