# Supply taps: each net enters at three TopMetal2 pins on the north ring side
# and three on the south, over the ring corners and the middle of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top2 [[$block getTech] findLayer TopMetal2]
set top1 [[$block getTech] findLayer TopMetal1]
set tap_length [expr {20 * $dbu}]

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

set tap_map {}
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach name {VDD VDD_SRCH VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "supply net $name is missing" }
  set west [lindex [ring_boxes $net $top1 west] 0]
  set east [lindex [ring_boxes $net $top1 east] 0]
  set centres [list [expr {([$west xMin] + [$west xMax]) / 2}] $spine_middle \
    [expr {([$east xMin] + [$east xMax]) / 2}]]

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach side {north south} {
    set wire [lindex [ring_boxes $net $top2 $side] 0]
    foreach x $centres {
      set x0 [expr {min(max($x - $tap_length / 2, [$wire xMin]), [$wire xMax] - $tap_length)}]
      set x1 [expr {$x0 + $tap_length}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top2 $x0 [$wire yMin] $x1 [$wire yMax]
      $pin setPlacementStatus FIRM
      lappend tap_map [list $name $side [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

# tap map, as a table for the hand-off notes
set table [open $::env(RESULTS_DIR)/tap_map.rst w]
puts $table ".. list-table::\n   :header-rows: 1\n"
puts $table "   * - Net\n     - Edge\n     - x (um)\n     - y (um)"
foreach tap $tap_map {
  lassign $tap name side x0 x1 y0 y1
  puts $table [format "   * - %s\n     - %s\n     - %.2f to %.2f\n     - %.2f to %.2f" $name $side $x0 $x1 $y0 $y1]
}
close $table
