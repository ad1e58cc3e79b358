# Fence membership for cells that repairs add

# Buffers and resized cells that the repairs add join no group, so the
# legalizer puts them outside an exclusive fence, far from the cells they
# serve. A cell whose every neighbour is in one group (or is a macro) is
# added to that group, repeated until buffer chains are taken in whole.
#
# A buffer that drives only SRAM pins of one band joins that band as well,
# and so does a clock buffer whose sinks all lie in one band. Without this
# they end at the band's east end, fed from the inner area, and drive up to
# 780 um of wire, which breaks the macros' slew limit and the clock pins'.
proc fence_adopt {} {
  set block [ord::get_db_block]
  set macro_group [fence_macro_groups]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set group [fence_load_group $inst $macro_group]
      if {$group ne ""} {
        fence_join $inst $group loads
        incr adopted
        set changed 1
        continue
      }
      set groups {}
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst == $inst} {
            continue
          }
          incr neighbours
          if {[[$other_inst getMaster] isBlock]} {
            continue
          }
          set group [$other_inst getGroup]
          if {$group == "NULL"} {
            lappend groups none
          } else {
            lappend groups [$group getName]
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend groups none
        }
      }
      set groups [lsort -unique $groups]
      if {$neighbours > 0 && [llength $groups] == 1 && $groups ne "none"} {
        fence_join $inst $groups
        incr adopted
        set changed 1
      }
    }
  }
  utl::info FLW 920 "fences took in $adopted added cells"
}

# Add a cell to a group. A cell that the legalizer has already put outside
# the fence (the tree builder legalizes its buffers before any hook runs)
# moves to the middle of the pins that it connects, kept inside the fence,
# so that the next legalization does not leave it at the fence's edge.
proc fence_join {inst name {pins all}} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  $group addInst $inst
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    return
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    if {$pins eq "loads" && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] == $inst} {
        continue
      }
      set pin [$other getBBox]
      set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($sum_x / $count, [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max($sum_y / $count, [$box yMin]), [$box yMax] - $height)}]
  $inst setLocation $x $y
}

# Group of the band that each SRAM faces: the region whose box lies within
# the macro halo of the macro's outline.
proc fence_macro_groups {} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach region [$block getRegions] {
      foreach area [$region getBoundaries] {
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
            [$area yMin] <= [$box yMax] + $reach && [$area yMax] >= [$box yMin] - $reach} {
          dict set groups [$inst getName] [$region getName]
        }
      }
    }
  }
  return $groups
}

# The band of the SRAMs that a buffer, inverter or delay cell drives, or of
# all the sinks of a clock buffer, or an empty string.
proc fence_load_group {inst macro_group} {
  if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
    return ""
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst == $inst} {
        continue
      }
      if {[[$load_inst getMaster] isBlock]} {
        if {![dict exists $macro_group [$load_inst getName]]} {
          return ""
        }
        lappend groups [dict get $macro_group [$load_inst getName]]
      } elseif {[$net getSigType] eq "CLOCK" && [$load_inst getGroup] != "NULL"} {
        lappend groups [[$load_inst getGroup] getName]
      } else {
        return ""
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1} {
    return [lindex $groups 0]
  }
  return ""
}
