# ECO on the routed top: hold at the fast corner in shift, as sign-off reads it

foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)

# In shift the tester pulses pix_clk with clk, and the capture paths from
# the pixel FIFO to the core flops meet hold by tens of picoseconds only.
# The functional flow never repairs them, since the two clocks are
# asynchronous there. The router's hold reading was 0.04 ns above sign-off's
# on these paths, hence the margin.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]

# Sign-off's fast corner reads wire capacitance at 0.88 of these rules.
proc read_signoff_parasitics {name} {
  set spef [file rootname $::env(ECO_OUTPUT)]_$name.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -exact
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(ECO_C_UNIT) PF" text]} {
    utl::error FLW 910 "no C_UNIT line in $spef"
  }
  set scaled [open $spef w]
  puts -nonewline $scaled $text
  close $scaled
  read_spef $spef
}

read_signoff_parasitics start
puts [format "ECO hold start: %.3f ns" [worst_slack -min]]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt
# A call that leaves violations is followed by up to three more, each going
# on from the wires of the last (the first ECO with repeaters left one short).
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

read_signoff_parasitics end
puts [format "ECO hold end: %.3f ns" [worst_slack -min]]
write_db $::env(ECO_OUTPUT)
