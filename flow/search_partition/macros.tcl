# Bank column and bands at the outer (west) side of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

proc find_bank {index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_bank${index}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "expected one macro for u_bank$index, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_to_row {y origin pitch} {
  return [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
}

# From north to south: bank 0 (R0), band A, bank 1 (MX), bank 2 (R0), band B,
# bank 3 (MX). The SRAM pins are on the macro's bottom edge, so R0 faces them
# south and MX north, and each pair faces the band between them. Banks 1 and
# 2 meet back to back, two rows apart, inside their halos.
set bank0 [find_bank 0]
set master [$bank0 getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set back_gap [expr {2 * $row_height}]
set band [expr {($core_top - $core_bottom - 4 * $height - $back_gap) / 2.0}]

set y3 $core_bottom
set y2 [snap_to_row [expr {$y3 + $height + $band}] $core_bottom $row_height]
set y1 [expr {$y2 + $height + $back_gap}]
set y0 [expr {$core_top - $height}]

foreach {index y orient} [list 0 $y0 R0 1 $y1 MX 2 $y2 R0 3 $y3 MX] {
  set inst [find_bank $index]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Bands A and B hold only their banks' wrappers and aligners. Exclusive fences
# keep those cells in and the lanes and other inner logic out, so that only
# the aligned words leave a band.
proc fence_band {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 911 "$name holds $members cells"
}

set right [expr {$core_left + $width}]
fence_band band_a $core_left [expr {$y1 + $height}] $right $y0 {*u_bank0* *u_bank1* *u_align0* *u_align1*}
fence_band band_b $core_left [expr {$y3 + $height}] $right $y2 {*u_bank2* *u_bank3* *u_align2* *u_align3*}
