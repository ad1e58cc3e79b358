# Map read capture flops at their macros' data pins

# The flops stay FIRM through both global placements, so that the placer
# builds their readers around them. place_clamps.tcl releases them for
# detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set capture_rows 3

# flops whose D pin an A_DOUT pin reaches through at most two buffers or inverters
proc capture_flops {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          set master [$inst getMaster]
          if {![$sink isInputSignal] || [$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {[[$sink getMTerm] getName] eq "D"} {
              lappend found [list $iterm $inst]
            }
          } elseif {[llength [$inst getITerms]] <= 4} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set placed 0
foreach pattern {*u_map_even.*u_macro *u_map_odd.*u_macro} {
  set macro {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend macro $inst
    }
  }
  if {[llength $macro] != 1} {
    utl::error FLW 920 "macro pattern $pattern matches [llength $macro] instances"
  }
  set captures [capture_flops $macro]
  if {[llength $captures] != 64} {
    utl::error FLW 921 "[$macro getName]: [llength $captures] read capture flops found, expected 64"
  }

  # rows on the pin side, nearest first
  set box [$macro getBBox]
  lassign [[lindex $captures 0 0] getAvgXY] found pin_x pin_y
  set pins_down [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows {}
  set row_ys {}
  foreach entry [lsort -integer -index 1 $candidates] {
    set row [lindex $entry 0]
    set y [[$row getBBox] yMin]
    if {$y ni $row_ys} {
      if {[llength $row_ys] == $capture_rows} {
        break
      }
      lappend row_ys $y
    }
    lappend rows $row
  }

  # A flop is wider than the pin pitch, so neighbours take turns in the rows.
  set ordered {}
  foreach pair $captures {
    lassign [[lindex $pair 0] getAvgXY] found x y
    lappend ordered [list $x [lindex $pair 1]]
  }
  set next_free [dict create]
  foreach y $row_ys {
    dict set next_free $y 0
  }
  foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set done 0
    foreach y $row_ys {
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($site)) * $site}]
        if {[$row_box yMin] != $y || $x < [$row_box xMin] || $x + $width > [$row_box xMax]
            || $x < [dict get $next_free $y]} {
          continue
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict set next_free $y [expr {$x + $width}]
        set done 1
        break
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      utl::error FLW 922 "no free site for [$flop getName] within $capture_rows rows of its pin"
    }
    incr placed
  }
}
utl::info FLW 923 "placed $placed map read capture flops at their pins"
