# Timing of a saved stage: setup at the slow corner, hold at the fast one

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# Parasitics come before the constraints, because the port budgets are set
# against the clock arrival that the SDC measures when it is read.
source $::env(RC_TCL)
set stage_kind $::env(STAGE_KIND)
if {$stage_kind eq "routed"} {
  source [file join [file dirname [info script]] corner_spef.tcl]
  read_corner_parasitics $::env(RCX_RULES) [file rootname $::env(REPORT)]
} else {
  estimate_parasitics -placement
}

# Behind the tree the port delays follow the clock arrival.
if {$stage_kind ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$stage_kind ne "placed"} {
  set_propagated_clock [all_clocks]
}

set report $::env(REPORT)
report_wns -digits 3 > $report
set summary [open $report a]
foreach {corner side} {slow max slow min fast max fast min} {
  puts $summary [format "worst %s slack %s %.3f" $side $corner [worst_slack -$side -corner $corner]]
}
puts $summary [format "tns max %.3f" [total_negative_slack -max]]
puts $summary [format "tns min %.3f" [total_negative_slack -min]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
if {$stage_kind ne "placed"} {
  report_clock_skew -digits 3 >> $report
}
report_design_area >> $report
check_placement
