# Read data capture flops at the SRAMs' pin edge
#
# Each SRAM's read data is captured by a flip-flop with nothing in between
# (the wrapper's rdata register), and at the slow corner the 512x64 gives its
# data 6.9 ns after the clock, so about 0.7 ns is left for the wire. Placed
# by wire length, the capture flops of u_map_odd and u_cand sat up to 960 um
# from their pins, near the logic that reads them, and the longest missed
# setup by 0.085 ns (top_check17). Each capture flop goes to its A_DOUT pin;
# the halo keeps it out of the macro, so detailed placement puts it in the
# nearest free site, and the long wire is on the flop's output, which has the
# whole cycle.
set block [ord::get_db_block]
set moved 0
set pins 0
foreach sram [$block getInsts] {
  if {![string match {RM_IHPSG13_1P_*} [[$sram getMaster] getName]]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found x y
    set flops 0
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {$flop eq $sram || [[$sink getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} {
        continue
      }
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
      $flop setPlacementStatus PLACED
      incr flops
    }
    if {$flops != 1} {
      utl::error FLW 921 "[$sram getName] [[$iterm getMTerm] getName] drives $flops capture flops, expected 1"
    }
    incr moved
  }
}
if {$pins == 0} {
  utl::error FLW 922 "no SRAM read data pin found"
}
utl::info FLW 923 "moved $moved read data capture flops to their SRAM pins"
