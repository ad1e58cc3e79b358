# Useful skew for the registers that capture the map SRAMs' read data
#
# The read data of u_map_odd and u_map_even leaves the macros 6.9 ns after
# the clock at the slow corner, and their capture registers stand up to
# 960 um away in the band, beside the logic that reads them. The routed top
# (top_check17) missed setup by 0.085 ns on two of these paths, while the
# paths that start at the same registers had more than 3 ns in hand. Moving
# the registers to the macro pins blocked the channel between the macros
# for the router (top_run18, top_run19).
#
# So the clock of each such register comes later: on every leaf net that
# clocks some of them, those clock pins get a branch of their own through a
# delay gate and a buffer, about 0.65 ns at the slow corner. The buffer
# keeps the edge at the registers as sharp as the tree's own leaves. No
# constraint changes: setup and hold of every path through these
# registers stay timed on the propagated clock, and the hold repair that
# follows in this hook reads the later clock.
#
# A register is chosen when a path from an SRAM macro reaches its D pin
# with less than SKEW_SLACK_LIMIT ns of setup slack on the placement's
# estimate, and every path that it launches has more than SKEW_Q_LIMIT ns.

set skew_slack_limit 0.6
set skew_q_limit 2.0
set skew_delay_cell sg13g2_dlygate4sd3_1
set skew_drive_cell sg13g2_buf_2

proc late_sram_captures {slack_limit q_limit} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach path [sta::find_timing_paths -from [get_cells [$inst getName]] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
      set pin [$path pin]
      set flop [get_full_name [$pin instance]]
      if {[get_full_name $pin] ne "$flop/D" || $flop in $found} {
        continue
      }
      set launched [sta::find_timing_paths -from [get_pins $flop/CLK] -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1]
      if {[llength $launched] && [[lindex $launched 0] slack] * 1e9 <= $q_limit} {
        utl::info FLW 951 "$flop keeps its clock: its own paths have under $q_limit ns"
        continue
      }
      lappend found $flop
    }
  }
  return [lsort $found]
}

proc skew_captures {flops delay_cell drive_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach flop $flops {
    set iterm [[$block findInst $flop] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 952 "$flop has no clocked CLK pin"
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  foreach net [lsort [dict keys $by_net]] {
    set iterms [dict get $by_net $net]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}]
    set drive [insert_buffer -buffer_cell $drive_cell -load_pins $pins -location $location \
                 -buffer_name capture_clk -net_name capture_clk_net]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [get_full_name $drive]/A] \
      -location $location -buffer_name capture_delay -net_name capture_delay_net
  }
  return [dict size $by_net]
}

estimate_parasitics -placement
set skew_flops [late_sram_captures $skew_slack_limit $skew_q_limit]
set skew_branches [skew_captures $skew_flops $skew_delay_cell $skew_drive_cell]
utl::info FLW 950 [format "capture skew: %d SRAM read registers on %d clock branches" \
  [llength $skew_flops] $skew_branches]
