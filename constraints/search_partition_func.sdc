# search_partition: functional mode

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sign-off holds the scan controls low in this mode (SCAN_HELD is set per mode).
# The layout flow leaves them free, so the shift paths between scan flops are
# timed at this clock too and get their hold repair.
if {[info exists ::env(SCAN_HELD)] && $::env(SCAN_HELD)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets. Every partition port is registered on both sides. Outside an
# input the top spends its clock-to-output (0.45 ns), up to 400 um of buffered
# wire from the spine (0.6 ns) and the skew between the two trees (0.2 ns).
# Outside an output it spends the clamp (0.2 ns), the same wire and skew, and
# its register setup (0.15 ns). Both sides need under 1.5 ns of the 7.76 ns
# left after uncertainty, so the period is split evenly and each side owns
# 4.0 ns. The minimum is the fastest clock-to-output at the other end.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.2 $data_inputs
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
