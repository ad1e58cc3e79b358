# Rail via stacks beside an SRAM
#
# Where one of the top's TopMetal1 straps straddles an SRAM's edge, the SRAM
# grid's Metal5 stripes run on across the strap, past the halo and over the
# rows there, and the rails' via stacks up to the same strap land on them.
# The two via arrays from Metal5 to TopMetal1 then overlap with different cut
# positions, whose cuts merge and break TV1.a and TV1.b, and a stack's Metal5
# pad beside a stripe leaves a notch (M5.b): 8 stacks at the east edge of
# u_cand and u_map_odd did so. Each rail stack whose Metal5 pad comes within
# 0.3 um of such a stripe is removed, and every rail is then checked to keep
# a stack at another strap of its net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set tall [expr {round(1.5 * $dbu)}]

proc boxes_meet {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 - $margin < $bx1 && $bx0 < $ax1 + $margin && $ay0 - $margin < $by1 && $by0 < $ay1 + $margin}
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "supply net $name is missing" }
  set stripes {}
  set pads {}
  set vias {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        lappend vias [list $box $shape]
        # the top of a rail stack: Metal5 to TopMetal1, no taller than a rail's via
        if {[via_layers $box] eq {Metal5 TopMetal1} && [$box getDY] < $tall} { lappend pads [list $box $shape] }
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        # the top grid draws no Metal5, so every Metal5 wire is an SRAM grid's stripe
        lappend stripes $shape
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails $shape
      }
    }
  }
  if {![llength $stripes]} { error "no SRAM grid stripes on $name" }
  set doomed {}
  foreach pad $pads {
    lassign $pad box shape
    foreach stripe $stripes {
      if {[boxes_meet $shape $stripe $margin]} { lappend doomed $shape; break }
    }
  }
  # a stack is the pad and the vias below it at the same place; a via is
  # taken once, however many pads it lies under
  set taken [dict create]
  foreach shape $doomed {
    lassign $shape x0 y0 x1 y1
    set ymid [expr {($y0 + $y1) / 2}]
    foreach via $vias {
      lassign $via box vshape
      lassign $vshape vx0 vy0 vx1 vy1
      if {$vx0 >= $x0 && $vx1 <= $x1 && abs(($vy0 + $vy1) / 2 - $ymid) <= $margin} {
        dict set taken [$box getId] $box
      }
    }
  }
  dict for {id box} $taken {
    odb::dbSBox_destroy $box
    incr removed
  }
  # every rail still has a via of its own net from Metal1
  set bottoms {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [lindex [via_layers $box] 0] eq "Metal1"} {
        lappend bottoms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    set fed 0
    foreach bottom $bottoms {
      if {[boxes_meet $rail $bottom 0]} { set fed 1; break }
    }
    if {!$fed} { error "a $name rail at [lrange $rail 0 1] has no via stack left" }
  }
  puts "rail stacks beside SRAM stripes on $name: [llength $doomed] removed"
}
puts "rail stack vias removed: $removed"
