# Clamps at the partitions' pin edges

# Each clamp goes to the output pin that it isolates. The halo keeps it out
# of the partition, so detailed placement puts it in the nearest free site
# of the band or spine, on VDD, and the net to the pin stays a few microns.
set block [ord::get_db_block]

# the map read capture flops stood fixed through global placement
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 914 "released $released fixed cells for detailed placement"

set moved 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "search_partition"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach sink [$net getITerms] {
      set clamp [$sink getInst]
      if {$clamp ne $part && [string match {u_clamp[0-3].*} [$clamp getName]]} {
        $clamp setLocation [expr {$x - [[$clamp getMaster] getWidth] / 2}] $y
        $clamp setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
if {$moved != 116} {
  utl::error FLW 911 "moved $moved clamps to their partition pins, expected 116"
}
utl::info FLW 912 "moved $moved clamps to their partition pins"

# The port buffering before this step leaves out nets whose driver is not to
# be touched, so a clamp that drives an output port (the partitions' scan
# outputs) gets its port buffer here, beside it.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach clamp [$block getInsts] {
  if {![string match {u_clamp[0-3].*} [$clamp getName]]} {
    continue
  }
  set net [[$clamp findITerm X] getNet]
  set ports 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr ports
    }
  }
  if {$ports == 0} {
    continue
  }
  # the buffer goes in behind the clamp, which stays as it is
  lassign [$clamp getLocation] x y
  $clamp setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clamp_port_buffer -net_name clamp_port_net
  $clamp setDoNotTouch 1
  incr buffered
}
utl::info FLW 913 "buffered $buffered clamp outputs that drive ports"
