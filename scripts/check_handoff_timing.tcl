# Worst setup and hold of a level in one mode at one corner, against sign-off's reading

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set name "$level $mode $corner"

proc fail {text} {
  puts "HANDOFF TIMING FAIL $::name: $text"
  exit 1
}

proc guarded {what command} {
  if {[catch {uplevel 1 $command} error]} {
    fail "$what: $error"
  }
}

# design
guarded "design" {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {$side eq "signoff"} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
}

# constraints
if {$side eq "signoff"} {
  guarded "helper" {
    source $::env(SIGNOFF_HELPER)
  }
  set ::clock_tree_built 1
  foreach {variable value} $::env(MODE_VARS) {
    set ::$variable $value
    set ::env($variable) $value
  }
  cd $::env(ROOT)
  foreach sdc $::env(MODE_SDCS) {
    guarded $sdc {
      uplevel #0 [list source $sdc]
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  guarded "read_sdc $::env(SDC)" {
    read_sdc $::env(SDC)
  }
}

# sign-off's analysis settings, on both sides
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the parasitics again after its constraints, because a load
# set after the first arrival is otherwise not seen.
if {$side eq "signoff"} {
  read_spef $::env(SPEF)
}

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no worst $check slack ($value)"
  }
}

if {$side eq "signoff"} {
  set result [open $::env(RESULT) w]
  puts $result [list setup $setup hold $hold]
  close $result
  puts [format "%s: constraints as sign-off reads them, worst setup %.4f ns, hold %.4f ns" $name $setup $hold]
  exit 0
}

if {[catch {open $::env(REFERENCE)} input]} {
  fail "no sign-off timing: $input"
}
set reference [read $input]
close $input
if {[catch {dict get $reference setup} reference_setup] || [catch {dict get $reference hold} reference_hold]
    || ![string is double -strict $reference_setup] || ![string is double -strict $reference_hold]} {
  fail "sign-off timing not read from $::env(REFERENCE)"
}

set tolerance $::env(TOLERANCE)
set failures 0
foreach {check value reference_value} [list setup $setup $reference_setup hold $hold $reference_hold] {
  set difference [expr {$value - $reference_value}]
  puts [format "%s: worst %s %.4f ns with the constraints, %.4f ns with the hand-off SDC, difference %+.1f ps" \
    $name $check $reference_value $value [expr {$difference * 1000}]]
  if {abs($difference) > $tolerance} {
    puts "HANDOFF TIMING FAIL $name: worst $check differs by more than [expr {$tolerance * 1000}] ps"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "HANDOFF TIMING PASS $name"
