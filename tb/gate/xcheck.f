tb/monal_axil_manager.sv
tb/monal_power_switch.sv
tb/gate/monal_pe_xmon.sv
tb/gate/monal_pe_xcheck_tb.sv
