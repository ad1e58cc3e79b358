# monal_pe: timing views for chip integration

# clocks
create_clock -name core_clk -period 8.0 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_axil_gate.u_cell/GCLK]
create_generated_clock -name axil_aclk -source [get_pins u_axil_gate.u_cell/GCLK] -divide_by 1 \
  [get_ports axil_aclk]
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Output load only. No driving cell and no derates are set here, because the
# chip derates the view's arcs and drives its pins with its own cells.
set_load 0.010 [all_outputs]

# The pixel FIFO's Gray pointers are bounded as in the functional constraints.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
