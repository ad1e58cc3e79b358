# Antenna diodes at the input ports

# The partition's abstract carries no antenna area, so the top's wire on an
# input pin is not seen by the top's antenna check. Each input therefore gets
# a diode beside the first cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set sink [lindex [$net getITerms] 0]
  if {$sink == ""} {
    continue
  }
  set inst [odb::dbInst_create $block $diode "port_diode_$count"]
  $inst setLocation {*}[[$sink getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
utl::info FLW 930 "placed $count input port diodes"

global_connect
detailed_placement
