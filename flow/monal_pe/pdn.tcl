# Power grid of the top: VDD for the top's cells and SRAMs, VDD_SRCH and VSS
# combs over the partitions, all three in a ring around the core

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD_SRCH -inst_pattern {u_part[0-3]} -pin_pattern {^VDD_SRCH$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SRCH

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [[$block findInst u_part0] getMaster]
set part_w [expr {[$part getWidth] / double($dbu)}]
set part_h [expr {[$part getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set spine_w [expr {$core_w - 2 * $part_w}]
set band_h [expr {$core_h - 2 * $part_h}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# The ring carries all three nets along the die edges, so it is also the
# outer north-south backbone of every partition's combs and holds the taps.
# The grid builder cuts core-grid wires that come within about 3.3 um of a
# partition, and the partitions stand at the core's edge: at a core offset of
# 3 um the ring's TopMetal1 sides were cut next to every partition, so it is
# 4.5 um. The kit asks 5 um between TopMetal2 lines wider than 5 um over a
# run of more than 50 um (TM2.bR), so the north and south rows are 8 um wide
# at 5 um, in the same 34 um as the 10 um TopMetal1 sides at 2 um.
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths {10.0 8.0} -spacings {2.0 5.0} \
  -core_offsets 4.5 -nets {VDD_SRCH VSS VDD}

# rails under the top's cells
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps over the spine and band. Over a partition they meet the
# abstract's obstruction and are cut there. The spine's straps carry the
# band's VDD current from the middle taps, and at 2.2 um the band's middle
# dropped 18 mV (1.5%) at the workload, so they are 16 um wide.
add_pdn_stripe -grid top -layer TopMetal1 -width 16.0 -pitch 75.6 -offset 13.6 -nets {VDD VSS} \
  -extend_to_core_ring

# Inner backbones of the combs, a VDD_SRCH and VSS pair at each side of the
# spine. Each pair stands in a gap of the spine's straps, the first gap
# inside the spine at its west side and the last at its east side; the
# middle taps feed them along the ring. Placed over a strap they were
# dropped by the grid builder, which left each partition fed only from its
# corner taps (1.064% drop on VDD_SRCH at the workload).
set strap_pitch 75.6
set strap_offset 13.6
set strap_width 16.0
# a gap between the VSS strap of set k and the VDD strap of set k + 1
set gap_left [expr {$strap_offset + 25.2 + $strap_width / 2}]
set gap_right [expr {$strap_offset + $strap_pitch - $strap_width / 2}]
set gap_west [expr {int(ceil(($part_w - $gap_left) / $strap_pitch))}]
set gap_east [expr {int(floor(($part_w + $spine_w - $gap_right) / $strap_pitch))}]
foreach {gap nets} [list $gap_west {VDD_SRCH VSS} $gap_east {VSS VDD_SRCH}] {
  set centre [expr {($gap_left + $gap_right) / 2 + $gap * $strap_pitch}]
  add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -spacing 2.0 -pitch $strap_pitch \
    -offset [format %.2f [expr {$centre - 6.0}]] -number_of_straps 1 -nets $nets -extend_to_core_ring
}

# TopMetal2 over the band for VDD and VSS, evenly spread: 9 um apart, as
# TM2.bR asks at least 5 um beside these 6 um lines
set band_pitch 30.0
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 9.0 -pitch $band_pitch \
  -offset [expr {$part_h + 12.0}] -number_of_straps [expr {int(($band_h - 24.0) / $band_pitch)}] \
  -nets {VDD VSS} -extend_to_core_ring

# Combs over the partitions. The top owns only TopMetal2 there, so the
# VDD_SRCH and VSS teeth alternate across each partition and reach the
# backbones at both of its sides. The teeth are evenly spread, 7 um apart,
# as TM2.bR asks at least 5 um beside these 8 um lines.
set comb_pitch 30.0
set teeth [expr {int(($part_h - 12.0) / $comb_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 7.0 -pitch $comb_pitch -offset 6.0 \
  -number_of_straps $teeth -nets {VDD_SRCH VSS} -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 7.0 -pitch $comb_pitch \
  -offset [expr {$part_h + $band_h + 6.0}] -number_of_straps $teeth -nets {VDD_SRCH VSS} -extend_to_core_ring

# The via stacks from the rails keep the five columns of a 2.2 um strap, so
# that the wide straps take no more of Metal2 to Metal5 than narrow ones;
# stacks the width of a 16 um strap left global routing 183% full in the band.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their Metal4 supply pins, up to the TopMetal1 straps.
# Metal5 stays off the rows, because core straps there took the via stacks
# from Metal1 to TopMetal1 and left whole stretches of rails unconnected.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 11.24 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins take the teeth at every crossing
define_pdn_grid -name partition -macro -cells {search_partition} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
