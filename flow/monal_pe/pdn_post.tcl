# After the grid is built: clear the rail stacks that collide with the SRAM
# grids, then make the supply taps
source $::env(PDN_HOOKS)/pdn_stacks.tcl
source $::env(PDN_HOOKS)/pdn_taps.tcl
