# Slew at every load pin, timed by OpenSTA on a sign-off run's own layout
# database and parasitics, in one mode at one corner. For the comparison of
# the flow's slews with sign-off's (scripts/compare_signoff.py).
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(SIGNOFF_DB)
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
foreach {name value} $::env(MODE_VARS) {
  set ::env($name) $value
}
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SIGNOFF_SPEF)

set table [open $::env(TABLE) w]
set pins 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  puts $table [join [list slew [get_full_name $pin] [format %.4f [sta::get_property $pin slew_max]]] \t]
  incr pins
}
close $table
if {$pins == 0} {
  puts stderr "no load pins timed"
  exit 1
}
