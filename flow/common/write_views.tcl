# Timing view of one corner, and the abstract, of a routed block

# One corner a session: with several loaded, a view can take another
# corner's delays. The corner's name sets its wire capacitance factor.
define_corners $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# The view constraints name no driving cell, since the model would count its
# delay into every arc from the clock port.
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_DERATE_SDC)]} {
  read_sdc $::env(VIEW_DERATE_SDC)
}
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
if {[info exists ::env(RCX_RULES)]} {
  source [file join [file dirname [info script]] corner_spef.tcl]
  read_corner_parasitics $::env(RCX_RULES) [file rootname $::env(VIEW_LIB)]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
