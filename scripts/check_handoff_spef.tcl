# SPEF of a level at one corner, read on its netlist

set level $::env(LEVEL)
set corner $::env(CORNER)
set spef $::env(SPEF)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "HANDOFF SPEF FAIL $::level $::corner: $text"
}

# a command whose every message fails the check
proc quiet {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$status} {
    fail "$what: $error"
    return 0
  }
  if {$messages ne ""} {
    set lines [split $messages "\n"]
    fail "$what: [llength $lines] messages, first: [lindex $lines 0]"
  }
  return 1
}

# the corner's capacitance factor, from the header
set c_unit ""
if {[catch {open $spef} source]} {
  fail "$spef can't be read"
  exit 1
}
for {set count 0} {$count < 40 && [gets $source line] >= 0} {incr count} {
  regexp {^\*C_UNIT\s+(\S+)\s+PF$} $line -> c_unit
}
close $source
if {$c_unit eq "" || $c_unit != $::env(C_UNIT)} {
  fail "C_UNIT '$c_unit' in $spef, expected $::env(C_UNIT) PF"
}

set loaded [quiet libraries {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}]
if {!$loaded || ![quiet netlist {read_verilog $::env(NETLIST); link_design $level}]} {
  exit 1
}
quiet "read_spef $spef" {read_spef $spef}

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set unloaded {}
set unannotated {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    # A driver with nothing on its net has no wire to extract.
    if {$section eq "unannotated" && $others == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated "$name ($section)"
    }
  } else {
    fail "unparsed line in the annotation report: '$line'"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    fail "the annotation report has no count of $kind drivers"
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without full parasitics, first [lrange $unannotated 0 4]"
}

set nets [llength [get_nets -hierarchical *]]
puts "$level $corner: $spef, C_UNIT $c_unit PF, $nets nets, [llength $unannotated] unannotated drivers,\
  [llength $unloaded] drivers with nothing on their net[expr {[llength $unloaded] ? " ([join $unloaded {, }])" : ""}]"
if {[llength $failures]} {
  exit 1
}
puts "HANDOFF SPEF PASS $level $corner"
