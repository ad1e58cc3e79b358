# Power intent of monal_pe (IEEE 1801-2013)
upf_version 2.1
set_design_top monal_pe

# supplies
create_supply_port VDD
create_supply_port VDD_SRCH
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SRCH
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SRCH -ports VDD_SRCH
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SRCH -function {power VDD_SRCH} -function {ground VSS}

# domains: the always-on top and the four search partitions
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SRCH -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary SS_SRCH}

# The switch of VDD_SRCH is outside the block. The chip closes it on
# srch_pwr_req and reports the rail up on srch_pwr_good, so the block has no
# switch cell and only the port states below describe it.
add_port_state VDD -state {on 1.2}
add_port_state VDD_SRCH -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0.0}

create_pst monal_pe_pst -supplies {VDD VDD_SRCH VSS}
add_pst_state run -pst monal_pe_pst -state {on on ground}
add_pst_state search_off -pst monal_pe_pst -state {on off ground}

# The clamps of every partition output are kit AND gates on VDD that the RTL
# instantiates (u_clamp0 to u_clamp3), so isolation is described here and no
# cell is to be inserted for it. Outputs are held at 0 while clamp_pass is low.
set_isolation iso_srch_outputs -domain PD_SRCH -applies_to outputs \
  -isolation_supply_set SS_TOP -clamp_value 0 \
  -isolation_signal clamp_pass -isolation_sense low -location parent

# Both domains run at 1.2 V, so no level shifter is needed.
set_level_shifter no_shift_srch -domain PD_SRCH -applies_to both -rule both -no_shift
