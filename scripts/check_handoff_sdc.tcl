# SDC of one mode of a level, read alone on its routed netlist at the slow corner

set level $::env(LEVEL)
set mode $::env(MODE)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "HANDOFF SDC FAIL $::level $::mode: $text"
}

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
    foreach line [lrange $lines 1 9] {
      puts "  $line"
    }
  }
  return 1
}

set loaded [quiet "design" {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
}]
if {!$loaded} {
  exit 1
}

# Integration reads the file with nothing else, so it may source no file
# and read no environment variable.
if {[catch {open $::env(SDC)} source]} {
  fail "$::env(SDC) can't be read"
  exit 1
}
set lines [split [read $source] "\n"]
close $source
foreach {pattern what} {{(^|[\s;\[\{])source\s} "sources a file" {env\(} "reads the environment"
    {at_mean_arrival|mean_clock_arrival} "asks the sign-off helper"} {
  foreach line $lines {
    if {![regexp {^\s*#} $line] && [regexp -- $pattern $line]} {
      fail "$what: [string trim $line]"
      break
    }
  }
}

if {![quiet "read_sdc $::env(SDC)" {read_sdc $::env(SDC)}]} {
  exit 1
}

# Generated clocks get their period once the timing is updated.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set clocks [lmap clock [all_clocks] {format "%s %.1f ns" [get_name $clock] [get_property $clock period]}]
if {![llength $clocks]} {
  fail "no clock defined"
}
set inputs [llength [all_inputs]]
puts "$level $mode: $::env(SDC), clocks [join $clocks {, }], $inputs input ports"
foreach line [lrange [regexp -all -inline -line {^.*\S.*$} $unconstrained] 0 9] {
  puts "  check_setup: $line"
}
# The AXI4-Lite gate passes whole pulses of clk, so each high phase of the
# divided clock and of its forwarded copy is one high phase of clk.
if {$level eq "monal_pe"} {
  set source [get_clocks -quiet core_clk]
  foreach name {axil_clk axil_aclk} {
    set gated [get_clocks -quiet $name]
    if {![llength $source] || ![llength $gated]} {
      fail "core_clk or $name is not defined"
      continue
    }
    # edge times in seconds
    set source_edges [$source waveform]
    set gated_edges [$gated waveform]
    set source_high [expr {([lindex $source_edges 1] - [lindex $source_edges 0]) * 1e9}]
    set gated_high [expr {([lindex $gated_edges 1] - [lindex $gated_edges 0]) * 1e9}]
    puts [format "%s: rises at %.3f ns, high for %.3f ns of %.3f ns" $name \
      [expr {[lindex $gated_edges 0] * 1e9}] $gated_high [get_property $gated period]]
    if {abs($gated_high - $source_high) > 0.001} {
      fail [format "%s is high for %.3f ns, but the gate passes one high phase of clk (%.3f ns)" \
        $name $gated_high $source_high]
    }
  }
}

if {[llength $failures]} {
  exit 1
}
puts "HANDOFF SDC PASS $level $mode"
