# Slack of a saved stage in one mode at one corner, timed as sign-off times
# it: one corner a session, parasitics before the constraints

set corner $::env(CORNER)
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

source $::env(RC_TCL)
if {[info exists ::env(SIGNOFF_SPEF)]} {
  # sign-off's own parasitics, for the comparison of slews
  read_spef $::env(SIGNOFF_SPEF)
} elseif {$::env(STAGE_KIND) eq "routed"} {
  source [file join [file dirname [info script]] corner_spef.tcl]
  read_corner_parasitics $::env(RCX_RULES) [file rootname $::env(REPORT)]
} else {
  estimate_parasitics -placement
}

if {$::env(STAGE_KIND) ne "placed"} {
  set ::clock_tree_built 1
}
foreach {name value} $::env(MODE_VARS) {
  set ::env($name) $value
}
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
}
if {$::env(STAGE_KIND) ne "placed"} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT) w]
puts $report [format "%s %s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $::env(MODE) $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 >> $::env(REPORT)
report_clock_latency -digits 3 >> $::env(REPORT)

# every endpoint's worst slack and every load pin's slew, for the
# comparison with sign-off
set table [open [file rootname $::env(REPORT)].tsv w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    puts $table [join [list slack $side [format %.4f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  puts $table [join [list slew [get_full_name $pin] [format %.4f [sta::get_property $pin slew_max]]] \t]
}
close $table

# worst slack through each pin of the named hardened blocks, for the
# comparison of their timing views with flat timing
if {[info exists ::env(BOUNDARY_INSTANCES)]} {
  set boundary [open [file rootname $::env(REPORT)].boundary.tsv w]
  foreach name $::env(BOUNDARY_INSTANCES) {
    foreach pin [get_pins $name/*] {
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
          puts $boundary [join [list [get_full_name $pin] $side [format %.4f [get_property $path slack]]] \t]
        }
      }
    }
  }
  close $boundary
}
