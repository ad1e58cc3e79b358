# ECO on the routed top: setup and capacitance as sign-off reads them

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)

# functional mode at the slow corner, with scan held as sign-off holds it
set ::clock_tree_built 1
set ::env(SCAN_HELD) 1
read_sdc $::env(ECO_SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]

# Sign-off's slow corner reads every wire capacitance 12% over these
# extraction rules (its SPEF's C_UNIT is 1.12 PF), which cost the last
# routed top 0.46 ns on a path of long nets driven by small gates. The ECO
# times a copy of the extraction with that unit (ECO_C_UNIT).
proc read_signoff_parasitics {name {unit ""}} {
  if {$unit eq ""} {
    set unit $::env(ECO_C_UNIT)
  }
  set spef [file rootname $::env(ECO_OUTPUT)]_$name.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -exact
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" text]} {
    utl::error FLW 910 "no C_UNIT line in $spef"
  }
  set scaled [open $spef w]
  puts -nonewline $scaled $text
  close $scaled
  read_spef $spef
}

proc report_eco {stage} {
  set report [open [file rootname $::env(ECO_OUTPUT)]_$stage.rpt w]
  puts $report [format "%s setup %.3f tns %.3f" $stage [worst_slack -max] [total_negative_slack -max]]
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> [file rootname $::env(ECO_OUTPUT)]_$stage.rpt
  report_checks -path_delay max -group_path_count 5 -fields {cap slew} -digits 3 >> [file rootname $::env(ECO_OUTPUT)]_$stage.rpt
  puts [format "ECO %s: setup %.3f ns" $stage [worst_slack -max]]
}

read_signoff_parasitics start
report_eco start

# Repairs size cells, adding a buffer only where a kind has no stronger
# drive: each driver of a net that breaks a capacitance or slew limit at
# sign-off's capacitance takes the next drive strength of its kind, and the
# setup repair resizes along the late paths. The global routes of nets whose
# pins move are made again, and only those nets are routed anew.
remove_fillers
global_route -start_incremental

# Drivers of every pin over its capacitance or slew limit, read with 3%
# more wire capacitance again and 3% off the libraries' slew limit: sign-off's own
# extraction differs from this one by about that, and the first ECO left
# three pins 0.4 to 1.3% over there.
read_signoff_parasitics limits [expr {$::env(ECO_C_UNIT) * 1.03}]
set library_slew 2.5074
set_max_transition [expr {0.97 * $library_slew}] [current_design]
set report [file rootname $::env(ECO_OUTPUT)]_limits.rpt
report_check_types -max_capacitance -max_slew -violators -digits 4 > $report
set source [open $report]
set block [ord::get_db_block]
set drivers {}
set driver_pins [dict create]
set far_loads [dict create]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name term]} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $term]
  foreach sink [[$iterm getNet] getITerms] {
    if {[$sink isOutputSignal]} {
      set driver [[$sink getInst] getName]
      if {$driver ni $drivers} {
        lappend drivers $driver
      }
      set driver_pin [[$sink getMTerm] getName]
      if {![dict exists $driver_pins $driver] || $driver_pin ni [dict get $driver_pins $driver]} {
        dict lappend driver_pins $driver $driver_pin
      }
      if {[$iterm isInputSignal] && (![dict exists $far_loads $driver] || $iterm ni [dict get $far_loads $driver])} {
        dict lappend far_loads $driver $iterm
      }
    }
  }
}
close $source
set_max_transition $library_slew [current_design]
read_signoff_parasitics start

# A kind with no stronger drive gets a buffer instead. Where the limit is
# broken at load pins, the slew comes from the wire's own resistance, so
# the buffer stands halfway between the driver and those loads and drives
# them alone. Where it is broken at the driver, the buffer stands beside it.
set dbu [$block getDbUnitsPerMicron]
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set stronger ""
  # A cell not to be touched (an isolation clamp) keeps its size, and its
  # output net, when that may be touched, takes a buffer as a strongest
  # kind does: top_check21 found a clamp at 302 fF of its 300 fF limit.
  if {[$inst isDoNotTouch]} {
    puts "ECO kept the size of $name, which is not to be touched"
  } elseif {[regexp {^(.*_)([0-9]+)$} $master -> kind drive]} {
    for {set next [expr {$drive * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
      if {[get_lib_cells -quiet $kind$next] ne ""} {
        set stronger $kind$next
        break
      }
    }
  }
  if {$stronger ne ""} {
    replace_cell [get_cells $name] [get_lib_cells $stronger]
    puts "ECO upsized $name from $master to $stronger"
    continue
  }
  # A macro has many outputs: each one over a limit is taken on its own.
  foreach pin_name [dict get $driver_pins $name] {
    set output [[$inst findITerm $pin_name] getNet]
    if {[$output isDoNotTouch]} {
      utl::error FLW 964 "$name/$pin_name breaks a limit and neither it nor its output net may be changed"
    }
    lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    set loads {}
    if {[dict exists $far_loads $name]} {
      foreach load [dict get $far_loads $name] {
        if {[$load getNet] == $output} {
          lappend loads $load
        }
      }
    }
    if {[llength $loads]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [$load getAvgXY] ok load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set count [llength $loads]
      set mid_x [expr {($x + $sum_x / $count) / 2.0 / $dbu}]
      set mid_y [expr {($y + $sum_y / $count) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] \
        -location [list $mid_x $mid_y] -buffer_name eco_repeater -net_name eco_net
      puts [format "ECO repeated %s/%s (%s) for %d loads at (%.1f, %.1f)" $name $pin_name $master $count $mid_x $mid_y]
      continue
    }
    # the buffer takes every load of the net, so that a driver not to be
    # touched stays as it is
    foreach sink [$output getITerms] {
      if {[$sink isInputSignal]} {
        lappend loads [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_buffer -net_name eco_net
    puts "ECO buffered $name/$pin_name ($master)"
  }
}

# Every signal port keeps a buffer of its own, which sign-off asks for and
# which an earlier repair may have taken away (scan_in[1] once lost its).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pix_clk axil_aclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  puts "ECO buffered port [$bterm getName]"
}

repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_remap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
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
report_eco end
write_db $::env(ECO_OUTPUT)
