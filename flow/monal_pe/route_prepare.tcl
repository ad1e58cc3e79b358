# Long wires and antenna diodes before global routing

# Sign-off extracts long wires heavier than the router does. Two 1.3 mm nets
# from u_regs to u_mem_window met the slew limit here at 1.6 ns and broke it
# at sign-off (2.66 ns against 2.51), so wires over 1 mm get a buffer.
estimate_parasitics -placement
repair_design -max_wire_length 1000 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The partition's abstract carries no antenna area, so a long top-level wire
# into one of its inputs, or from one of its outputs to a gate, is not seen
# by the antenna check. Each such pin gets an sg13g2_antennanp: beside the
# partition input, and beside every gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc place_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # a partition output's net is kept as drawn; the diode joins it all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  incr count
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock] || ![string match u_part* [$part getName]]} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        place_diode $net $x $y
      }
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst == $part || [[$inst getMaster] isBlock] || ![$sink isInputSignal]} {
        continue
      }
      place_diode $net {*}[$inst getLocation]
    }
  }
}
utl::info FLW 930 "placed $count antenna diodes at partition pins"

global_connect
detailed_placement
