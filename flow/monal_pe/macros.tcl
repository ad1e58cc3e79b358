# Macro placement: partitions in the corners, SRAMs in two rows in the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the one block instance whose name matches, with its width and height in um
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set master [$found getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [$found getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corners go on the 0.48 um site pitch and on row boundaries.
proc place_on_grid {name x y orient} {
  global core_y0
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {$core_y0 + round(($y - $core_y0) / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Partitions. Their pins stand on the east edge at the south end in R0, so
# each orientation turns them to the spine at the end next to the band.
lassign [find_macro u_part0] part0 part_w part_h
lassign [find_macro u_part1] part1
lassign [find_macro u_part2] part2
lassign [find_macro u_part3] part3
place_on_grid $part0 $core_x0 [expr {$core_y1 - $part_h}] R0
place_on_grid $part1 [expr {$core_x1 - $part_w}] [expr {$core_y1 - $part_h}] MY
place_on_grid $part2 $core_x0 $core_y0 MX
place_on_grid $part3 [expr {$core_x1 - $part_w}] $core_y0 R180

set spine_x0 [expr {$core_x0 + $part_w}]
set spine_x1 [expr {$core_x1 - $part_w}]
set band_y0 [expr {$core_y0 + $part_h}]
set band_y1 [expr {$core_y1 - $part_h}]
set gap 10.0

# North row, pins down: the map halves either side of the spine
lassign [find_macro *u_map_even*] map_even map_w map_h
lassign [find_macro *u_map_odd*] map_odd
set north_y [expr {$band_y1 - $gap - $map_h}]
place_on_grid $map_even [expr {$spine_x0 - $gap - $map_w}] $north_y R0
place_on_grid $map_odd [expr {$spine_x1 + $gap}] $north_y R0

# South row, mirrored so that the pins face up: silhouette and row
# accumulator west of the spine, candidate at the east end of the band
lassign [find_macro *u_sil.*] sil sil_w
lassign [find_macro *u_rowacc*] rowacc rowacc_w
lassign [find_macro u_cand*] cand
set south_y [expr {$band_y0 + $gap}]
set sil_x [expr {$spine_x0 - $gap - $sil_w}]
place_on_grid $sil $sil_x $south_y MX
place_on_grid $rowacc [expr {$sil_x - $gap - $rowacc_w}] $south_y MX
lassign [find_macro u_cand*] cand cand_w
place_on_grid $cand [expr {floor(($core_x1 - $cand_w) / 0.48) * 0.48}] $south_y MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
