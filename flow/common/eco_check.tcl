# Setup and hold of one mode at one corner, after the ECO's last change

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(RC_TCL)

set ::clock_tree_built 1
set found 0
foreach {mode sdcs vars} $::env(ECO_MODES) {
  if {$mode ne $::env(CHECK_MODE)} {
    continue
  }
  foreach {key value} $vars {
    set ::env($key) $value
  }
  foreach sdc $sdcs {
    read_sdc $sdc
  }
  set found 1
}
if {!$found} {
  utl::error FLW 912 "no mode $::env(CHECK_MODE) among the sign-off modes"
}
set_propagated_clock [all_clocks]

# wire capacitance scaled as sign-off's parasitics state it
set spef [file rootname $::env(CHECK_REPORT)].spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -exact
write_spef $spef
set source [open $spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CHECK_C_UNIT) PF" text]} {
  utl::error FLW 910 "no C_UNIT line in $spef"
}
set out [open $spef w]
puts -nonewline $out $text
close $out
read_spef $spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%s %s setup %.3f hold %.3f" $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold]
close $report
report_checks -path_delay max -group_path_count 3 -digits 3 >> $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(CHECK_REPORT)
file delete $spef
puts [format "ECO check %s %s: setup %.3f ns, hold %.3f ns" $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 911 [format "%s at %s: setup %.3f ns, hold %.3f ns after the ECO" \
    $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold]
}
