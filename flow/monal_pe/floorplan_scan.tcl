# Scan flops before the power grid, chained at once so that every scan pin
# has a driver; the chains are made again by location after placement

source $::env(PROJECT_ROOT)/flow/monal_pe/floorplan_scan_chains.tcl

scan_swap scan_en
scan_free_outputs scan_out $::env(SCAN_CHAINS)
top_scan_stitch

# The clamps are the isolation of the partitions' outputs, kit AND gates on
# VDD as the RTL instantiates them. No repair may resize, rebuild or remove
# them, and nothing but a clamp may load a partition output: a buffer there
# would be a VDD gate with a floating input while VDD_SRCH is off. The
# routed top once had buffers on 62 of these nets and a clamp remapped.
set block [ord::get_db_block]
set clamps 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp[0-3].*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clamps
  }
}
set outputs 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "search_partition"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr outputs
    }
  }
}
if {$clamps != 116 || $outputs != 116} {
  utl::error FLW 908 "expected 116 clamps on 116 partition outputs, found $clamps and $outputs"
}
utl::info FLW 909 "$clamps clamp cells and the $outputs partition output nets kept as drawn"
