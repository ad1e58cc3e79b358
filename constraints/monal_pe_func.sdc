# monal_pe: functional mode

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]

# The AXI4-Lite clock is the core clock through u_axil_gate, enabled on
# every other edge, and the east neighbour takes it from the axil_aclk pin.
# The gate passes one whole high phase of clk in two periods, so the clock
# is high for 4 ns of 16.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_axil_gate.u_cell/GCLK]
create_generated_clock -name axil_aclk -source [get_pins u_axil_gate.u_cell/GCLK] -divide_by 1 \
  [get_ports axil_aclk]

# pixel clock
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test_mode is static in functional use. It bypasses the reset synchronizers
# and opens the gates and clamps, so left free it would time those bypasses as
# core paths.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low here (SCAN_HELD is set per mode). The layout
# flow leaves it free, so shift paths also get their hold repair.
if {[info exists ::env(SCAN_HELD)] && $::env(SCAN_HELD)} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The clamps' isolation control keeps its RTL name through synthesis, since
# a net that a constraint names keeps it, and the power intent names it. The
# group changes no timing; set_dont_touch would also bar buffers from the
# net's 116 loads.
group_path -name isolation_control -through [get_nets clamp_pass]

# Pixel words cross to core_clk in a Gray-pointer FIFO, so both directions
# are bounded to one core period instead of being timed as synchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

source /opt/signoff/sdc.tcl

# The resets are asserted asynchronously and released through synchronizers,
# and srch_pwr_good enters through a two-flop synchronizer. Each gets a zero
# delay on the clock of its synchronizer only so that its bound is timed.
# rst_n also enters the AXI4-Lite side's two-flop synchronizer on axil_clk,
# and through the core flops that it clears it reaches the interrupt and
# power request flops there. The same bound covers those paths: each carries
# a level that the reset takes low, and either value taken is correct.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n axil_rst_n srch_pwr_good}]
set_input_delay 0.0 -clock pix_clk [get_ports pix_rst_n]
set async_inputs [get_ports {rst_n axil_rst_n pix_rst_n srch_pwr_good}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# north: memory port
set outside [at_mean_arrival core_clk]
set mem_inputs [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast}]
set mem_outputs [get_ports {mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready}]
set_input_delay {*}$outside -max 4.0 $mem_inputs
set_input_delay {*}$outside -min 0.2 $mem_inputs
set_output_delay {*}$outside -max 4.0 $mem_outputs
set_output_delay {*}$outside -min 0.0 $mem_outputs

# north and south: through bus
set thru_inputs [get_ports {thru_in_valid thru_in_data[*] thru_out_ready}]
set thru_outputs [get_ports {thru_in_ready thru_out_valid thru_out_data[*]}]
set_input_delay {*}$outside -max 4.4 $thru_inputs
set_input_delay {*}$outside -min 0.2 $thru_inputs
set_output_delay {*}$outside -max 4.4 $thru_outputs
set_output_delay {*}$outside -min 0.0 $thru_outputs

# south: scan, at the tightest budget while it is idle
set scan_inputs [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 1} {$chain < 24} {incr chain} {
  lappend scan_inputs [get_ports scan_in\[$chain\]]
  lappend scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.2 $scan_inputs
set_output_delay {*}$outside -max 4.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# west: pixel port
set outside [at_mean_arrival pix_clk]
set pix_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$outside -max 16.0 $pix_inputs
set_input_delay {*}$outside -min 0.2 $pix_inputs

# Scan chain 0 holds the pixel-clock flops, so its pins are timed against
# pix_clk, at the scan port's budget.
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

# east: AXI4-Lite, interrupt and power request, against the forwarded clock
set outside [at_mean_arrival axil_aclk]
set east_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set east_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*] irq srch_pwr_req}]
set_input_delay {*}$outside -max 7.2 $east_inputs
set_input_delay {*}$outside -min 0.2 $east_inputs
set_output_delay {*}$outside -max 7.2 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
