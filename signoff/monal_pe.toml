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

# DRC at the top runs the kit's main rules. The extra rules are left out, as a
# release leaves them out for a design of over 10,000 cells: at the top's
# 7.7 mm2 they had not finished after 85 minutes of a whole run. The partition
# passes them in its own run.
[decks]
extra_rules = false
# The kit's recommended rule TM2.bR, as an own deck: the kit's deck, run by
# KLayout 0.30, finds no pair of wide TopMetal2 lines too close.
own = ["signoff/rules/tm2_wide_space.drc"]

# SRAMs of the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the hardened search partition, from its own run: its GDS is the one that
# its whole sign-off run passed
[[macro]]
name = "search_partition"
lef = "build/search_partition/views/search_partition.lef"
gds = "build/search_partition/results/ihp-sg13g2/search_partition/base/6_final.gds"
report = "build/signoff/search_partition/report.json"
lib = { slow = "build/search_partition/views/search_partition_slow.lib", fast = "build/search_partition/views/search_partition_fast.lib", typical = "build/search_partition/views/search_partition_typ.lib" }

# fixed fields of the memory port's read address channel
[[allow]]
what = "constant_output"
names = ["mem_arlen*", "mem_arsize*", "mem_arburst*"]
reason = "every read is an INCR burst of 4 beats of 4 bytes, so these fields are constant by the interface (ports, memory port)"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]"]
reason = "TEMPLATE_BASE and SIL_BASE hold bits 31:4, so every burst starts on a 16-byte boundary and never crosses a 4 KB one (interface, registers)"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_image.u_capture.overflow_toggle", "u_image.u_capture.u_fifo.rd_gray", "u_image.u_capture.u_fifo.wr_gray"]
reason = "pixel FIFO: Gray write and read pointers and the overflow toggle, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_image.u_capture.u_fifo.storage"]
to = ["u_image.u_frame.held_data", "u_image.u_frame.held_sof"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2", "u_divider_rst.stage1", "u_divider_rst.stage2"]
reason = "core reset pin: asserted asynchronously, released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_sync_axil.stage1"]
reason = "the AXI4-Lite side sees the core reset, its assertion too, through two flops on its own clock, so its handshake changes only at that clock's edges"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_rst.stage1", "u_axil_rst.stage2", "u_divider_rst.stage1", "u_divider_rst.stage2"]
reason = "AXI4-Lite reset pin: asserted asynchronously, released through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_image.u_capture.u_wr_reset.stage1", "u_image.u_capture.u_wr_reset.stage2"]
reason = "pixel reset pin: asserted asynchronously, released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.stage2", "u_image.u_capture.u_wr_reset.stage2"]
reason = "each side's synchronized reset enters the other side's reset synchronizer, so either reset empties both sides of the pixel FIFO; asserted asynchronously, released through that synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["srch_pwr_good"]
to = ["u_power_good_sync.stage1"]
reason = "the sequencer sees power-good through two flops"

[[crossing]]
scheme = "other"
from = ["srch_pwr_good"]
reason = "power-good also closes the clamps directly, so that a collapsing VDD_SRCH never reaches the core; what the clamped outputs load in that cycle is discarded, since the sequencer then clamps and resets the search (interface, section Power)"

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
