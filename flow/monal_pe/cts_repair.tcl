# Port budgets on the built tree, then timing repair in func and shift

# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again after it. The first named mode replaces the
# default one and its constraints.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# scan_en is free here only for the hold repair of the chains. Sign-off
# holds it at 0 in func and at 1 in shift, so no mode times its setup. Its
# 4 ns budget into the partitions' 2 ns setup would draw the repair away,
# and a false path let it string the net into 12 ns of small cells, so the
# port gets two core periods instead.
set_max_delay 16.0 -from [get_ports scan_en]

# Shift mode runs pix_clk in phase with clk, which times the pixel FIFO's
# crossings for hold. The D pins of the scan flops keep their hold check
# with scan_en at 1, so these paths are repaired in scenes of their own.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
  utl::info FLW 940 [format "%s: setup %.3f, hold %.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# later stages read the func constraints written after this hook
set_mode func
