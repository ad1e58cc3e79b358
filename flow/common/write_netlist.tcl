# Netlist of a saved stage for the equivalence check

# The flow's stages come in order and a rerun stage is newer than any stale
# stage after it, so the newest database is the latest valid one.
set latest ""
foreach stage $::env(STAGE_DBS) {
  if {[file exists $stage] && ($latest eq "" || [file mtime $stage] >= [file mtime $latest])} {
    set latest $stage
  }
}
if {$latest eq ""} {
  utl::error FLW 910 "no saved stage among $::env(STAGE_DBS)"
}
utl::info FLW 912 "netlist of $latest"
read_db $latest

# The RTL ties the level's own scan outputs low, where the layout drives them
# from the stitched chains. This copy ties them low again, so that only these
# outputs drop out of the comparison.
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster sg13g2_tielo]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL"} {
    utl::error FLW 911 "scan output $chain not found"
  }
  set chain_end [$port getNet]
  $port disconnect
  if {$chain_end != "NULL"} {
    $chain_end rename "scan_chain_end_$chain"
  }
  set net [odb::dbNet_create $block "equiv_scan_out_$chain"]
  $port connect $net
  set cell [odb::dbInst_create $block $tie "equiv_scan_tie_$chain"]
  [$cell findITerm L_LO] connect $net
}

write_verilog $::env(NETLIST)
