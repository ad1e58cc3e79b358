# Pins on the inner (east) edge, at the south end that faces the top's band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_names [$bterm getName]
  }
}

# 164 pins at two tracks each fill about 140 um; the window leaves room for
# the placer to order them by their registers.
set first [expr {$core_bottom + 10.0}]
set last [expr {$core_bottom + 310.0}]
set_io_pin_constraint -pin_names $pin_names -region right:$first-$last
