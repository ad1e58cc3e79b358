# Timing view of one corner, and the abstract, of a routed block

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# The view constraints name no driving cell, since the model would count its
# delay into every arc from the clock port.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
if {[info exists ::env(RCX_RULES)]} {
  set spef [file rootname $::env(VIEW_LIB)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
