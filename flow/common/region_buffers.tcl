# Buffers and inverters that drive only cells of one region join that
# region's group and move to the middle of their loads. Outside the group
# the legalizer keeps them out of the region and stacks them on the row
# along its edge, where the clock leaves then overload one supply rail.
proc join_region_groups {} {
  set block [ord::get_db_block]
  set total 0
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set group NULL
      set inside 1
      set loads {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_group [[$load getInst] getGroup]
          if {$load_group == "NULL" || ($group != "NULL" && [$load_group getName] != [$group getName])} {
            set inside 0
          } else {
            set group $load_group
            lappend loads [[$load getInst] getLocation]
          }
        }
      }
      if {$inside && $group != "NULL"} {
        $group addInst $inst
        set x 0
        set y 0
        foreach location $loads {
          incr x [lindex $location 0]
          incr y [lindex $location 1]
        }
        $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        incr joined
      }
    }
    incr total $joined
  }
  puts "region groups: $total buffers joined"
}
