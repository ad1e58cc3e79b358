# Slack of a saved stage in one mode, at one corner

set corner $::env(CORNER)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

if {$::env(STAGE_KIND) ne "placed"} {
  set ::clock_tree_built 1
}
foreach {name value} $::env(MODE_VARS) {
  set ::env($name) $value
}
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
}
source $::env(RC_TCL)
if {$::env(STAGE_KIND) ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE_KIND) eq "routed"} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report [format "%s %s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $::env(MODE) $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)
report_clock_latency -digits 3 >> $::env(REPORT)
report_clock_latency -include_internal_latency -digits 3 >> $::env(REPORT)
