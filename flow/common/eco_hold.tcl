# ECO on a routed level: hold at the fast corner in every mode, setup kept

# Every mode of sign-off is loaded at both corners, so that a delay cell
# goes only where the functional paths through that pin keep the flow's
# setup margin at the slow corner. The old ECO read shift alone and put
# delay cells on D pins that also end func paths (held_data[47] lost
# 0.199 ns in top_trial27).
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(RC_TCL)

# Sign-off reads wire capacitance at 1.12 of these rules at the slow corner
# and at 0.88 at the fast one.
proc write_corner_spefs {name} {
  set base [file rootname $::env(ECO_OUTPUT)]_$name
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -exact
  write_spef $base.spef
  set source [open $base.spef]
  set text [read $source]
  close $source
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $unit PF" scaled]} {
      utl::error FLW 910 "no C_UNIT line in $base.spef"
    }
    set out [open ${base}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
  file delete $base.spef
}

# one scene a mode and corner
proc load_scenes {name} {
  set base [file rootname $::env(ECO_OUTPUT)]_$name
  read_spef -name ${name}_slow ${base}_slow.spef
  read_spef -name ${name}_fast ${base}_fast.spef
  set ::clock_tree_built 1
  foreach {mode sdcs vars} $::env(ECO_MODES) {
    set_mode $mode
    array unset ::env SCAN_HELD
    foreach {key value} $vars {
      set ::env($key) $value
    }
    foreach sdc $sdcs {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef ${name}_slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef ${name}_fast
  }
}

proc report_scenes {stage} {
  set report [open [file rootname $::env(ECO_OUTPUT)]_$stage.rpt w]
  foreach {mode sdcs vars} $::env(ECO_MODES) {
    foreach corner {slow fast} {
      set line [format "%s %s_%s setup %.3f hold %.3f" $stage $mode $corner \
        [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
      puts $report $line
      puts "ECO $line"
    }
  }
  close $report
}

write_corner_spefs start
load_scenes start
report_scenes start

# Hold repair keeps every scene's setup above the flow's margin, and the
# hold target above zero by a margin for the router's reading.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt

# A call that leaves violations is followed by up to three more, each going
# on from the wires of the last.
proc eco_route_violations {} {
  set report [open [file rootname $::env(ECO_OUTPUT)]_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}
for {set call 2} {[eco_route_violations] > 0 && $call <= 4} {incr call} {
  puts "ECO route call $call for [eco_route_violations] violations"
  detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
