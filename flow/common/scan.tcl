# Scan flop swap and chain stitching on the database

# plain flop -> scan flop of the same drive, reset and outputs
array set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCE] != "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Replace every plain flop by its scan twin under the same name, and hang its
# enable on scan_en. The twin has two more pins, which swapMaster refuses, so
# the instance is made anew with the old connections.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [scan_block]
  set enable_net [scan_port_net $enable_port]
  set plain {}
  foreach inst [$block getInsts] {
    if {[info exists ::scan_twin([[$inst getMaster] getName])]} {
      lappend plain $inst
    }
  }
  foreach inst $plain {
    set name [$inst getName]
    set twin [$db findMaster $::scan_twin([[$inst getMaster] getName])]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
  }
  utl::info FLW 903 "replaced [llength $plain] flops by scan flops"
}

# Give each scan output a net of its own, and drop the tie cells that held
# the outputs low in the RTL once nothing else reads them.
proc scan_free_outputs {out_port count} {
  set block [scan_block]
  set old_nets {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "$out_port\[$chain\]"]
    set net [$bterm getNet]
    if {$net != "NULL"} {
      $bterm disconnect
      lappend old_nets $net
    }
  }
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      odb::dbNet_destroy $net
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
    }
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set name "scan_out_net_$chain"
    set net [odb::dbNet_create $block $name]
    [$block findBTerm "$out_port\[$chain\]"] connect $net
  }
}

# Link each chain in the given order: scan_in -> SCD ... Q -> buffer -> scan_out.
proc scan_link {chains in_port out_port} {
  set db [ord::get_db]
  set buffer [$db findMaster sg13g2_buf_2]
  set chain 0
  foreach flops $chains {
    set previous [scan_port_net "$in_port\[$chain\]"]
    foreach inst $flops {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] != "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create [scan_block] "scan_net_[$inst getName]"]
        $q connect $previous
      }
    }
    set name "scan_out_buffer_$chain"
    set out_buffer [[scan_block] findInst $name]
    if {$out_buffer == "NULL"} {
      set out_buffer [odb::dbInst_create [scan_block] $buffer $name]
      [$out_buffer findITerm X] connect [scan_port_net "$out_port\[$chain\]"]
    }
    set a [$out_buffer findITerm A]
    if {[$a getNet] != "NULL"} {
      $a disconnect
    }
    $a connect $previous
    incr chain
  }
}

# Split the flops into equal chains, in the order given.
proc scan_split {flops count} {
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

proc scan_sort_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# First chains, by name, so that every scan pin has a driver before placement.
proc scan_stitch_by_name {in_port out_port count} {
  set flops [lsort -command scan_sort_by_name [scan_flops]]
  scan_link [scan_split $flops $count] $in_port $out_port
  utl::info FLW 904 "stitched [llength $flops] flops into $count chains by name"
}

# Chains by location: horizontal slabs of equal count, each walked in columns
# of alternating direction, so that neighbours in a chain sit close together.
proc scan_stitch_by_location {in_port out_port count column_um} {
  set dbu [[scan_block] getDbUnitsPerMicron]
  set column [expr {int($column_um * $dbu)}]
  set located {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 $located]
  set chains {}
  foreach slab [scan_split $located $count] {
    set keyed {}
    foreach entry $slab {
      lassign $entry inst x y
      set band [expr {$x / $column}]
      set key [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $inst $band $key]
    }
    # lsort is a merge sort, so the sort by column keeps each column's order
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set order {}
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  scan_link $chains $in_port $out_port
  utl::info FLW 905 "stitched [llength $located] flops into $count chains by location"
}
