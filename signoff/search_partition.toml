include = ["signoff/search_partition.limits.toml", "signoff/search_partition_sources.toml"]
design = "designs/search_partition.json"

[files]
synth = "build/search_partition/synth/search_partition.v"
def = "build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.def"
gds = "build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/search_partition_func.sdc"]
vars = { SCAN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/search_partition_shift.sdc"]

# port budgets of the partition, derived in its functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The power workload runs in the top's bench, whose RTL holds the top's own
# SRAMs as well.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped and stitched into four chains in layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate, reset bypass or clamp for test_mode to drive; the port stays for the top's scan interface"

# power on the peak window of the top's workload, as in the top's own run
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
