# monal_pe: scan shift mode

# core clock, slowed for shift
create_clock -name core_clk -period 40.0 [get_ports clk]

# In test_mode the AXI4-Lite gate passes every core edge, so the divided
# clock and its forwarded copy run at the core clock's rate.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 \
  [get_pins u_axil_gate.u_cell/GCLK]
create_generated_clock -name axil_aclk -source [get_pins u_axil_gate.u_cell/GCLK] -divide_by 1 \
  [get_ports axil_aclk]

# The tester drives pix_clk in phase with clk for shift, so the two clocks
# are timed together here, with the resets that test_mode takes across.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en and test_mode high for the whole mode, so only the
# chain paths through the scan data pins are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port has 16 ns of the 40 ns period outside the block.
source /opt/signoff/sdc.tcl

# srch_pwr_good enters through a two-flop synchronizer. Its zero delay only
# lets the bound be timed.
set_input_delay 0.0 -clock core_clk [get_ports srch_pwr_good]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports srch_pwr_good]
set_false_path -hold -from [get_ports srch_pwr_good]

# north and south: memory port, through bus, scan and the core resets, which
# test_mode takes straight to the flops
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rst_n axil_rst_n mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast
  thru_in_valid thru_in_data[*] thru_out_ready scan_en test_mode}]
set core_outputs [get_ports {mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready
  thru_in_ready thru_out_valid thru_out_data[*]}]
for {set chain 1} {$chain < 24} {incr chain} {
  lappend core_inputs [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.2 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# west: pixel port with its reset, and scan chain 0, which holds the
# pixel-clock flops
set outside [at_mean_arrival pix_clk]
set pix_inputs [get_ports {pix_rst_n pix_valid pix_sof pix_data[*] scan_in[0]}]
set_input_delay {*}$outside -max 16.0 $pix_inputs
set_input_delay {*}$outside -min 0.2 $pix_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

# east: AXI4-Lite, interrupt and power request
set outside [at_mean_arrival axil_aclk]
set east_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set east_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*] irq srch_pwr_req}]
set_input_delay {*}$outside -max 16.0 $east_inputs
set_input_delay {*}$outside -min 0.2 $east_inputs
set_output_delay {*}$outside -max 16.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
