# Hand-off SDC of one mode of a level, resolved on its final layout

set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)

proc fail {text} {
  puts "HANDOFF SDC FAIL $::level $::mode: $text"
  exit 1
}

# design at the slow and fast corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Latency of every register clock pin of a clock at each corner, midway
# between its early and late arrival. Macros and cells that pass the clock
# on (clock gates) are no sinks of the tree. Only rising-edge registers are
# measured, so any other kind stops the script rather than be left out.
proc sink_latencies {clock} {
  set name [get_name $clock]
  set rising {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    dict set rising [get_full_name $pin] 1
  }
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [$pin instance]
    if {[[[ord::get_db] findMaster [get_property $instance ref_name]] isBlock]} {
      continue
    }
    set passes 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set passes 1
      }
    }
    if {$passes} {
      continue
    }
    if {![dict exists $rising [get_full_name $pin]]} {
      fail "$name clocks [get_full_name $pin] other than on its rising edge"
    }
    foreach corner $::corners {
      utl::redirectStringBegin
      report_arrival -scene $corner -digits 6 $pin
      set text [utl::redirectStringEnd]
      if {![regexp -line "^\\($name \\^\\) r (\\S+):(\\S+) " $text -> early late] || ![string is double -strict $early]} {
        continue
      }
      dict set latencies [get_full_name $pin] $corner [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Stand-in for the sign-off helper's at_mean_arrival: the clock and, once the
# tree is built, the register clock pin whose latency is nearest the mean
# at every corner (the largest distance over the corners is the smallest).
# The mean takes each register at the corners where it is reached.
proc at_mean_arrival {clock_name} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set clock [get_clocks $clock_name]
  set latencies [sink_latencies $clock]
  if {![dict size $latencies]} {
    lappend ::resolved "$clock_name: no register, so delays count from the clock itself"
    return [list -clock $clock_name]
  }
  foreach corner $::corners {
    set sum 0.0
    set count 0
    dict for {pin times} $latencies {
      if {[dict exists $times $corner]} {
        set sum [expr {$sum + [dict get $times $corner]}]
        incr count
      }
    }
    set mean($corner) [expr {$sum / $count}]
  }
  set best ""
  foreach pin [lsort [dict keys $latencies]] {
    set times [dict get $latencies $pin]
    if {[dict size $times] != [llength $::corners]} {
      continue
    }
    set distance 0.0
    dict for {corner time} $times {
      set distance [expr {max($distance, abs($time - $mean($corner)))}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  set means [join [lmap corner $::corners {format "%s %.4f" $corner $mean($corner)}] ", "]
  lappend ::resolved [format "%s: %s, %.4f ns off the mean at most (%d registers, mean %s ns)" \
    $clock_name $best $best_distance [dict size $latencies] $means]
  return [list -clock $clock_name -reference_pin [get_pins $best]]
}

# The constraints source the helper before they ask for an arrival. That
# file is skipped here, so the stand-in above answers.
rename source source_file
proc source {args} {
  if {[file normalize [lindex $args end]] eq [file normalize $::env(SIGNOFF_HELPER)]} {
    return
  }
  uplevel 1 [list source_file {*}$args]
}

# constraints as sign-off reads them, with the mode's variables
set ::resolved {}
foreach {name value} $::env(MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(MODE_SDCS) {
  if {[catch {source $sdc} error]} {
    fail "$sdc: $error"
  }
}
foreach line $::resolved {
  puts "$level $mode: $line"
}

set plain $::env(OUT).plain
write_sdc -no_timestamp -digits 6 $plain
set input [open $plain]
set body [read $input]
close $input
file delete $plain
regsub {^(#[^\n]*\n)+} $body {} body

set settings [join [lmap {name value} $::env(MODE_VARS) {format "%s=%s" $name $value}] ", "]
set sources [join $::env(MODE_SDCS) ", "]
set output [open $::env(OUT) w]
puts $output "# $level, mode $mode, on its final layout with the clock tree built"
puts $output "# Written by scripts/handoff_sdc.tcl from $sources[expr {$settings ne {} ? " ($settings)" : {}}]."
puts $output "# Port budgets count from the register clock pin nearest the mean clock"
puts $output "# arrival at the [join $corners { and }] corners:"
foreach line $::resolved {
  puts $output "#   $line"
}
puts -nonewline $output $body
close $output
puts "$level $mode: wrote $::env(OUT)"
