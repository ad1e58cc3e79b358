tb/gate/monal_pe_xmon.sv
tb/gate/monal_pe_power_x.sv
