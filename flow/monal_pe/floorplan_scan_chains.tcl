# Top scan chains: one for the pixel clock, one for AXI4-Lite, six for the core clock

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Flops in slabs of equal count, each walked in columns of alternating
# direction. A synchronizer's first stage never ends a chain, because its
# output would then reach a pin unsynchronized.
proc chains_by_location {flops count column_um} {
  set dbu [[scan_block] getDbUnitsPerMicron]
  set column [expr {int($column_um * $dbu)}]
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set chains {}
  foreach slab [scan_split [lsort -integer -index 2 $located] $count] {
    set keyed {}
    foreach entry $slab {
      lassign $entry inst x y
      set band [expr {$x / $column}]
      lappend keyed [list $inst $band [expr {$band % 2 ? -$y : $y}]]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
    while {[string match *.stage1* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains $order
  }
  return $chains
}

# The pixel-clock flops form chain 0 and the AXI4-Lite flops, behind the
# gate that makes axil_clk, chain 1. The core flops share chains 2 to 7.
# Clock gates have a scan enable too and are left out.
proc top_scan_stitch {} {
  set pixel_clock [[[scan_block] findBTerm pix_clk] getNet]
  set axil_gate [[scan_block] findInst u_axil_gate.u_cell]
  if {$axil_gate eq "NULL"} {
    utl::error FLW 907 "clock gate u_axil_gate.u_cell not found"
  }
  set axil_clock [[$axil_gate findITerm GCLK] getNet]
  set pixel_flops {}
  set axil_flops {}
  set core_flops {}
  foreach inst [scan_flops] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $pixel_clock} {
      lappend pixel_flops $inst
    } elseif {$clock eq $axil_clock} {
      lappend axil_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set chains [concat [chains_by_location $pixel_flops 1 40] [chains_by_location $axil_flops 1 40] \
    [chains_by_location $core_flops [expr {$::env(SCAN_CHAINS) - 2}] 40]]
  scan_link $chains scan_in scan_out
  utl::info FLW 906 "stitched [llength $pixel_flops] pixel-clock, [llength $axil_flops] AXI4-Lite and [llength $core_flops] core flops into $::env(SCAN_CHAINS) chains"
}
