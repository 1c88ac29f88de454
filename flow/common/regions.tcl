# Cells of a module, from its named registers back through the logic that
# feeds nothing else. Anonymous gates carry no module name after synthesis.
proc module_cells {patterns} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set frontier [dict values $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $members $name] || [[$source getMaster] isBlock] || [$source isFixed]} {
            continue
          }
          if {[[$source getMaster] isSequential]} {
            continue
          }
          set inside 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set members $name $source
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $members]
}

# An inclusive region, grown from an edge or a middle line (at, in um) across
# the span [from, to] until its free rows hold the cells at the given
# density. West, east and middle regions grow in x, a north region in y.
proc sized_region {name cells anchor at from to density} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  for {set width 0.54} {$width < $core_x1 - $core_x0} {set width [expr {$width + 0.54}]} {
    switch $anchor {
      west { set x0 $at; set x1 [expr {$at + $width}] }
      east { set x0 [expr {$at - $width}]; set x1 $at }
      middle { set x0 [expr {$at - $width / 2}]; set x1 [expr {$at + $width / 2}] }
      north { set y0 [expr {$at - $width}]; set y1 $at }
    }
    if {$anchor == "north"} {
      set x0 $from
      set x1 $to
      set y0 [expr {max($y0, $core_y0)}]
    } else {
      set y0 $from
      set y1 $to
      set x0 [expr {max($x0, $core_x0)}]
      set x1 [expr {min($x1, $core_x1)}]
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
      set dy [expr {min($y1, $by1) - max($y0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - $dx * $dy}]
      }
    }
    if {$free * $density >= $area} {
      break
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f um2, x %.2f to %.2f, y %.2f to %.2f" \
    $name [llength $cells] $area $x0 $x1 $y0 $y1]
}
