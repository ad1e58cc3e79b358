# Flat timing of the top with every partition copy, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set failures {}

proc worst_path {side pins} {
  lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

proc append_report {title command} {
  with_output_to_variable text { uplevel #0 $command }
  set report [open $::env(REPORT) a]
  puts $report "\n$title\n$text"
  close $report
}

set status [catch {
  # libraries and netlists
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)

  # Every copy must be linked to the partition's own netlist. A Liberty
  # view of the partition, or a copy left as a black box, would hide the
  # paths inside it.
  if {[llength [get_lib_cells -quiet */$::env(PARTITION)]]} {
    lappend failures "a Liberty view of $::env(PARTITION) is loaded"
  }
  set copy_cells {}
  foreach name $::env(PARTITIONS) {
    set copy [get_cells -quiet $name]
    if {$copy eq ""} {
      lappend failures "$name: no such instance"
      continue
    }
    set cells [llength [get_cells -quiet $name/*]]
    if {[get_property $copy ref_name] ne $::env(PARTITION) || ![get_property $copy is_hierarchical] || $cells == 0} {
      lappend failures "$name: not linked to the netlist of $::env(PARTITION)"
      continue
    }
    dict set copy_cells $name $cells
  }
  if {[llength [lsort -unique [dict values $copy_cells]]] > 1} {
    lappend failures "partition copies differ in cell count: $copy_cells"
  }

  # Parasitics: the top's own, and the partition's once for each copy. A
  # message of the reader means a net, node or pin it could not find, so it
  # fails the run.
  utl::redirectStringBegin
  set spef_status [catch {
    read_spef $::env(TOP_SPEF)
    foreach name [dict keys $copy_cells] {
      read_spef -path $name $::env(PARTITION_SPEF)
    }
  } spef_error]
  set spef_text [utl::redirectStringEnd]
  if {$spef_status} {
    error "$spef_error [lindex [regexp -all -inline -line {^.*\S.*$} $spef_text] end]"
  }
  set spef_messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $spef_text]
  if {[llength $spef_messages]} {
    lappend failures "[llength $spef_messages] messages while reading parasitics, first: [lindex $spef_messages 0]"
  }

  # Constraints of the mode, behind the clock tree. The port budgets are
  # measured from the register nearest the mean clock arrival, and sign-off
  # picks it among the top's own registers. We hold the partitions' clock
  # nets at 0 while the files are read, so the flat run picks the same one,
  # and release them before timing.
  set held {}
  foreach name [dict keys $copy_cells] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/$::env(PARTITION_CLOCK)]] {
      if {[string match $name/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
        lappend held $pin
      }
    }
  }
  if {[llength $held] < [dict size $copy_cells]} {
    error "no clock net $::env(PARTITION_CLOCK) inside some partition copy"
  }
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  set ::clock_tree_built 1
  foreach {name value} $::env(MODE_VARS) {
    set ::env($name) $value
  }
  foreach sdc $::env(MODE_SDCS) {
    read_sdc $sdc
  }
  if {[llength $held]} {
    unset_case_analysis $held
  }
  set_propagated_clock [all_clocks]

  # Tie cells drive constants and have no extracted wire. Every other
  # driver must be annotated.
  set tie_outputs 0
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
  }
  set listed 0
  set bare {}
  set unannotated_list [lindex [split [string map [list "Found $partial partially" \x01] $annotation] \x01] 0]
  foreach {line pin} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $unannotated_list] {
    incr listed
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {$cell ne "" && [string match sg13g2_tie* [get_property $cell ref_name]]} {
      incr tie_outputs
    } else {
      lappend bare $pin
    }
  }
  if {$listed != $unannotated} {
    lappend failures "parasitic annotation lists $listed of $unannotated unannotated drivers"
  }
  if {[llength $bare]} {
    lappend failures "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
  }
  if {$partial} {
    lappend failures "$partial drivers with partial parasitics"
  }

  # slack of the whole design
  set setup [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  if {$setup < 0} {
    lappend failures [format "setup slack %.3f ns" $setup]
  }
  if {$hold < 0} {
    lappend failures [format "hold slack %.3f ns" $hold]
  }

  # A forwarded clock leaves by a port that has no output delay, and that
  # port is expected among the unconstrained endpoints. Any other fails.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # A copy that no clock reaches, as in a mode that stops the partition
  # clocks, has only unclocked endpoints, and they are counted apart.
  set stopped {}
  foreach name [dict keys $copy_cells] {
    set clocked 0
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend stopped $name
    }
  }
  with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  set forwarded {}
  set in_stopped 0
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> count]} {
    set names {}
    foreach {line endpoint} [regexp -all -inline -line {^\s+(\S+)\s*$} $setup_text] {
      lappend names $endpoint
      if {$endpoint in $clock_ports} {
        lappend forwarded $endpoint
      } elseif {[lindex [split $endpoint /] 0] in $stopped} {
        incr in_stopped
      } else {
        lappend unconstrained $endpoint
      }
    }
    if {[llength $names] != $count} {
      lappend failures "check_setup lists [llength $names] of $count unconstrained endpoints"
    }
  } elseif {[string trim $setup_text] ne ""} {
    error "check_setup output not understood: [string range [string trim $setup_text] 0 200]"
  }
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }

  # worst paths into and out of each copy
  set crossings {}
  set worst_crossing {}
  foreach name [dict keys $copy_cells] {
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    foreach {side label} {max setup min hold} {
      foreach {direction pins} [list into $inputs out $outputs] {
        set path [worst_path $side $pins]
        if {$path eq ""} {
          lappend crossings [format "%-8s %-5s %-4s none" $name $label $direction]
          continue
        }
        set slack [get_property $path slack]
        lappend crossings [format "%-8s %-5s %-4s %8.3f  %s -> %s" $name $label $direction $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {![dict exists $worst_crossing $label] || $slack < [lindex [dict get $worst_crossing $label] 0]} {
          dict set worst_crossing $label [list $slack $side $pins]
        }
      }
    }
  }

  # worst slack through each boundary pin of each copy, for the comparison
  # with the partition's timing view (scripts/compare_boundary.py)
  set boundary [open [file rootname $::env(REPORT)].boundary.tsv w]
  foreach name [dict keys $copy_cells] {
    foreach pin [get_pins -quiet $name/*] {
      foreach side {max min} {
        set path [worst_path $side $pin]
        if {$path ne ""} {
          puts $boundary [join [list [get_full_name $pin] $side [format %.4f [get_property $path slack]]] \t]
        }
      }
    }
  }
  close $boundary

  # report
  set summary [format "%s %s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $mode $corner $setup $setup_tns $hold $hold_tns]
  set report [open $::env(REPORT) w]
  puts $report $summary
  puts $report "partition cells: $copy_cells"
  puts $report "tie cell outputs without parasitics: $tie_outputs"
  puts $report "forwarded clock ports without output delay: $forwarded"
  puts $report "partitions with their clock stopped: $stopped, $in_stopped unclocked endpoints in them"
  puts $report "\nworst paths across the partition boundary (ns)"
  puts $report [join $crossings \n]
  close $report
  foreach {side label} {max setup min hold} {
    append_report "worst $label path of each group" \
      [list report_checks -path_delay $side -sort_by_slack -digits 3 -format full_clock_expanded]
  }
  dict for {label worst} $worst_crossing {
    lassign $worst slack side pins
    append_report "worst $label path across the boundary, in each group" \
      [list report_checks -path_delay $side -through $pins -sort_by_slack -digits 3 -format full_clock_expanded]
  }
  puts $summary
  puts [join $crossings \n]
} message]

if {$status} {
  lappend failures "the run stopped: $message"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
