# Fence membership for cells that repairs add

# Buffers and resized cells that the repairs add join no group, so the
# legalizer puts them outside an exclusive fence, far from the cells they
# serve. A cell whose every neighbour is in one group (or is a macro) is
# added to that group, repeated until buffer chains are taken in whole.
proc fence_adopt {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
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
        [$block findGroup $groups] addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  utl::info FLW 920 "fences took in $adopted added cells"
}
