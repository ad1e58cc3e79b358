tb/gate/monal_pe_xmon.sv
tb/gate/monal_pe_power_x.sv
tb/gate/search_partition_power_x.sv
