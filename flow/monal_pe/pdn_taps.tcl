# Supply taps: each net enters at three TopMetal2 pins on the north edge and
# three on the south, near the west corner, the middle of the spine and the
# east corner. A chip strap lands on a tap at the die edge, so every tap runs
# from its own ring side out to the edge. The ring sides outside it are cut
# around it, since all three nets share TopMetal2 there and a tap of an inner
# ring would otherwise be walled in by the outer rings.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top2 [[$block getTech] findLayer TopMetal2]
set top1 [[$block getTech] findLayer TopMetal1]
# the hook runs inside a procedure, so what tap_place shares is global
set ::tap_length [expr {round(20.0 * $dbu)}]
set ::tap_clearance [expr {round(3.0 * $dbu)}]
set ::tap_step [expr {round(0.48 * $dbu)}]
set tap_length $::tap_length
set clearance $::tap_clearance

# wires of a net on one layer that lie wholly outside the core on one side
proc ring_boxes {net layer side} {
  set core [[ord::get_db_block] getCoreArea]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      switch $side {
        north { set outside [expr {[$box yMin] >= [$core yMax]}] }
        south { set outside [expr {[$box yMax] <= [$core yMin]}] }
        west { set outside [expr {[$box xMax] <= [$core xMin]}] }
        east { set outside [expr {[$box xMin] >= [$core xMax]}] }
      }
      if {$outside} { lappend found $box }
    }
  }
  if {![llength $found]} { error "no ring wire of [$net getName] on the $side side" }
  return $found
}

# vias up to TopMetal2 in a ring side
proc ring_vias {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
      if {($side eq "south" && [$box yMax] <= [$core yMin]) || ($side eq "north" && [$box yMin] >= [$core yMax])} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $found
}

proc spans_meet {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# A tap's place: the free spot nearest the wanted centre, searched outwards
# (both ways, or one way only), whose gap in the outer rings holds none of
# their vias and keeps clear of the taps already placed on that side.
proc tap_place {wanted lower upper outer_vias taken {ways {1 -1}}} {
  set tap_length $::tap_length
  set clearance $::tap_clearance
  set step $::tap_step
  for {set k 0} {$k < 2000} {incr k} {
    foreach sign $ways {
      set x0 [expr {$wanted - $tap_length / 2 + $sign * $k * $step}]
      set x1 [expr {$x0 + $tap_length}]
      set g0 [expr {$x0 - $clearance}]
      set g1 [expr {$x1 + $clearance}]
      if {$x0 < $lower || $x1 > $upper} continue
      set free 1
      foreach via $outer_vias {
        if {[spans_meet $g0 $g1 {*}$via]} { set free 0; break }
      }
      foreach span $taken {
        if {$free && [spans_meet [expr {$g0 - $clearance}] [expr {$g1 + $clearance}] {*}$span]} { set free 0 }
      }
      if {$free} { return [list $x0 $x1] }
    }
  }
  error "no free place for a tap near $wanted (database units)"
}

# rings from the die edge inwards
set nets {}
foreach name {VDD VDD_SRCH VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "supply net $name is missing" }
  set box [lindex [ring_boxes $net $top2 south] 0]
  lappend nets [list [$box yMin] $name $net]
}
set nets [lsort -integer -index 0 $nets]
foreach entry $nets {
  lassign $entry order name net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Wanted centres: the corners of each ring, a little apart for each ring,
# and the middle of the spine. In the middle the VDD tap stands at the
# centre, between the spine's straps, and the inner taps go just outside the
# span of the outer rings' spine vias, VSS east and VDD_SRCH west, so that
# no cut parts a ring's spine vias from its own middle tap.
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set apart [expr {round(45.0 * $dbu)}]
set spine_reach [expr {round(300.0 * $dbu)}]
proc spine_vias {vias middle reach} {
  lmap via $vias { expr {abs([lindex $via 0] - $middle) < $reach ? $via : [continue]} }
}
set tap_map {}
foreach side {north south} {
  set taken {}
  # inner rings first, since their gaps must miss the most vias
  for {set ring [expr {[llength $nets] - 1}]} {$ring >= 0} {incr ring -1} {
    lassign [lindex $nets $ring] order name net
    # the side's extent, over the pieces left by the gaps of inner taps
    set boxes [ring_boxes $net $top2 $side]
    set wire_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set wire_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set wire_y0 [[lindex $boxes 0] yMin]
    set wire_y1 [[lindex $boxes 0] yMax]
    set outer_vias {}
    for {set outer 0} {$outer < $ring} {incr outer} {
      lappend outer_vias {*}[ring_vias [lindex $nets $outer 2] $side]
    }
    set west [expr {$wire_x0 + $tap_length / 2 + $ring * $apart}]
    set east [expr {$wire_x1 - $tap_length / 2 - $ring * $apart}]
    set middle_ways {1 -1}
    set middle $spine_middle
    set middle_vias [spine_vias $outer_vias $spine_middle $spine_reach]
    if {[llength $middle_vias] && $ring % 2 == 1} {
      set middle [expr {[tcl::mathfunc::max {*}[lmap via $middle_vias {lindex $via 1}]] + $clearance + $tap_length / 2}]
      set middle_ways {1}
    } elseif {[llength $middle_vias] && $ring > 0} {
      set middle [expr {[tcl::mathfunc::min {*}[lmap via $middle_vias {lindex $via 0}]] - $clearance - $tap_length / 2}]
      set middle_ways {-1}
    }
    set centres [list [list $west {1 -1}] [list $middle $middle_ways] [list $east {1 -1}]]
    if {$side eq "south"} {
      set y0 [$die yMin]
      set y1 $wire_y1
    } else {
      set y0 $wire_y0
      set y1 [$die yMax]
    }

    set bterm [$block findBTerm $name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach wanted $centres {
      lassign $wanted centre ways
      lassign [tap_place $centre $wire_x0 $wire_x1 $outer_vias $taken $ways] x0 x1
      lappend taken [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]

      # the tap itself, from the ring side to the die edge
      odb::dbSBox_create $swire $top2 $x0 $y0 $x1 $y1 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top2 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      lappend tap_map [list $name $side [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]

      # the gap in each outer ring side
      set g0 [expr {$x0 - $clearance}]
      set g1 [expr {$x1 + $clearance}]
      for {set outer 0} {$outer < $ring} {incr outer} {
        set outer_net [lindex $nets $outer 2]
        foreach box [ring_boxes $outer_net $top2 $side] {
          if {![spans_meet $g0 $g1 [$box xMin] [$box xMax]]} continue
          set owner [$box getSWire]
          set pieces [list [list [$box xMin] $g0] [list $g1 [$box xMax]]]
          set by0 [$box yMin]
          set by1 [$box yMax]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          foreach piece $pieces {
            lassign $piece px0 px1
            if {$px1 > $px0} { odb::dbSBox_create $owner $top2 $px0 $by0 $px1 $by1 $shape }
          }
        }
      }
    }
  }
}

# A piece of an outer ring side left between two gaps, with no via and no
# tap of its own net, would float: it is removed.
foreach side {north south} {
  for {set ring 0} {$ring < [llength $nets] - 1} {incr ring} {
    lassign [lindex $nets $ring] order name net
    set anchors [ring_vias $net $side]
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] { lappend anchors [list [$box xMin] [$box xMax]] }
    }
    foreach box [ring_boxes $net $top2 $side] {
      set held 0
      foreach anchor $anchors {
        if {[spans_meet [$box xMin] [$box xMax] {*}$anchor]} { set held 1; break }
      }
      if {!$held} {
        puts "ring piece of $name on the $side side removed: [expr {[$box xMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] um"
        odb::dbSBox_destroy $box
      }
    }
  }
}

# every net has six taps, each reaching the die edge
foreach entry $nets {
  lassign $entry order name net
  set count 0
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} { error "a $name tap stops short of the die edge" }
      incr count
    }
  }
  if {$count != 6} { error "$name has $count taps, six expected" }
}

# tap map, as a table for the hand-off notes
set table [open $::env(RESULTS_DIR)/tap_map.rst w]
puts $table ".. list-table::\n   :header-rows: 1\n"
puts $table "   * - Net\n     - Edge\n     - x (um)\n     - y (um)"
foreach tap [lsort -index 2 -real $tap_map] {
  lassign $tap name side x0 x1 y0 y1
  puts $table [format "   * - %s\n     - %s\n     - %.2f to %.2f\n     - %.2f to %.2f" $name $side $x0 $x1 $y0 $y1]
}
close $table
