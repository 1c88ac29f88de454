source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set start_setup [sta::format_time [sta::worst_slack_cmd max] 1]
puts "spares: worst setup slack $start_setup ps at the start"

# kinds
set kinds {}
set channel [open $::env(SPARE_KINDS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] kind master_name count
  if {[$db findMaster $master_name] == "NULL"} {
    error "spares: no master $master_name for $kind"
  }
  lappend kinds $kind $master_name $count
}
close $channel
set checked_kinds {}
foreach {kind master_name count} $kinds {
  if {$kind ni {tie mux2_select}} {
    lappend checked_kinds $kind
  }
}

# start: places of every cell, and the nets of every spare pin
set fill_masters $::env(FILL_CELLS)
set physical_masters $::env(PHYSICAL_CELLS)
set start_places {}
set start_ties {}
set last_group -1
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_places $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[regexp {^spare_g([0-9]+)_} $name -> group]} {
    set last_group [expr {max($last_group, [scan $group %d])}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set start_ties $name [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "" : [$net getName]}]
    }
  }
}
if {$last_group < 0} {
  error "spares: the start holds no spare groups"
}

# free space, logic and spares
# A run is a stretch of a row that holds only fill. Logic is every cell that
# the reach check counts: no fill, tap, macro, tie or spare.
set fill_by_row {}
set logic {}
set spare_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  } elseif {[regexp {^spare_g[0-9]+_([a-z0-9_]+)_[0-9]+$} [$inst getName] -> kind]} {
    lappend spare_points $kind $x $y
  } elseif {[lsearch -exact $physical_masters [$master getName]] < 0
            && [$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    lappend logic $x $y
  }
}
set runs {}
set run_count 0
dict for {y entries} $fill_by_row {
  set entries [lsort -integer -index 0 $entries]
  dict set fill_by_row $y $entries
  set start ""
  foreach entry $entries {
    lassign $entry x0 x1 name orient
    if {$start ne "" && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne ""} {
      dict set runs [incr run_count] [list $y $start $end $run_orient]
    }
    set start $x0
    set end $x1
    set run_orient $orient
  }
  if {$start ne ""} {
    dict set runs [incr run_count] [list $y $start $end $run_orient]
  }
}
puts "spares: [dict size $runs] runs of fill, [expr {[llength $logic] / 2}] logic cells, [expr {[llength $spare_points] / 3}] spare cells in [expr {$last_group + 1}] groups"

# Spares are kept in buckets one reach wide, so the spares within reach of a
# point lie in its bucket and the eight around it.
set buckets {}
proc add_spare {kind x y} {
  set key [list $kind [expr {$x / $::reach}] [expr {$y / $::reach}]]
  dict lappend ::buckets $key $x $y
}
foreach {kind x y} $spare_points {
  add_spare $kind $x $y
}

proc served {x y} {
  set column [expr {$x / $::reach}]
  set line [expr {$y / $::reach}]
  foreach kind $::checked_kinds {
    set found 0
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [list $kind [expr {$column + $i}] [expr {$line + $j}]]
        if {![dict exists $::buckets $key]} {
          continue
        }
        foreach {sx sy} [dict get $::buckets $key] {
          if {abs($sx - $x) + abs($sy - $y) <= $::reach} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# The nearest run that fits takes the cell; the fill under it goes, and the
# rest of the run stays free for the next cell.
proc place_near {name master_name x y} {
  global runs run_count fill_by_row site_width block db
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set best ""
  set best_distance ""
  dict for {id run} $runs {
    lassign $run ry rx0 rx1 orient
    if {$rx1 - $rx0 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $rx0), $rx1 - $width)}]
    set left [expr {$rx0 + (($left - $rx0) / $site_width) * $site_width}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $id $left]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free run for $name ($master_name)"
  }
  lassign $best id left
  lassign [dict get $runs $id] ry rx0 rx1 orient
  dict unset runs $id
  if {$left > $rx0} {
    dict set runs [incr run_count] [list $ry $rx0 $left $orient]
  }
  if {$rx1 > $left + $width} {
    dict set runs [incr run_count] [list $ry [expr {$left + $width}] $rx1 $orient]
  }
  set kept {}
  foreach entry [dict get $fill_by_row $ry] {
    lassign $entry x0 x1 fill_name
    if {$x1 > $left && $x0 < $left + $width} {
      odb::dbInst_destroy [$block findInst $fill_name]
      lappend ::removed_fill $fill_name
    } else {
      lappend kept $entry
    }
  }
  dict set fill_by_row $ry $kept
  if {[$block findInst $name] != "NULL"} {
    error "spares: a cell named $name exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $ry
  $inst setPlacementStatus FIRM
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# A flop's clock pin is tied too, so that it never toggles and is no sink
# of the tree.
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set removed_fill {}

# squares of the finer grid
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
puts "spares: grid of $columns x $lines squares, [format %.2f [expr {$pitch_x / [$block getDbUnitsPerMicron]}]] x [format %.2f [expr {$pitch_y / [$block getDbUnitsPerMicron]}]] um, reach $::env(SPARE_REACH) um"
set squares {}
foreach {x y} $logic {
  set key [format %03d,%03d [expr {int(($x - [$core xMin]) / $pitch_x)}] [expr {int(($y - [$core yMin]) / $pitch_y)}]]
  dict lappend squares $key $x $y
}

# groups of the squares that the spares do not yet serve
# Squares are taken in order, and each group counts for the squares after
# it. A group aims at the cells of its square that no spare serves, not at
# all of its logic, because the cells that lie nearest to the older groups
# need no new one.
set group $last_group
set first_group [expr {$last_group + 1}]
set spares {}
set served_squares 0
foreach key [lsort [dict keys $squares]] {
  set sum_x 0
  set sum_y 0
  set unserved 0
  foreach {x y} [dict get $squares $key] {
    if {![served $x $y]} {
      incr sum_x $x
      incr sum_y $y
      incr unserved
    }
  }
  if {$unserved == 0} {
    incr served_squares
    continue
  }
  set x [expr {$sum_x / $unserved}]
  set y [expr {$sum_y / $unserved}]
  set prefix [format "spare_g%03d" [incr group]]
  set members {}
  foreach {kind master_name count} $kinds {
    if {$kind eq "tie"} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [place_near ${prefix}_${kind}_$index $master_name $x $y]
      lappend members $inst
      set box [$inst getBBox]
      add_spare $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set tie_master [lindex $kinds [expr {[lsearch -exact $kinds tie] + 1}]]
  set tie [place_near ${prefix}_tie_0 $tie_master $x $y]
  if {[$block findNet ${prefix}_tie_lo] != "NULL"} {
    error "spares: a net named ${prefix}_tie_lo exists"
  }
  set net [odb::dbNet_create $block ${prefix}_tie_lo]
  [output_iterm $tie] connect $net
  foreach inst $members {
    tie_inputs $inst $net
  }
  lappend spares {*}$members $tie
  puts "spares: $prefix for $unserved of [expr {[llength [dict get $squares $key]] / 2}] cells of square $key"
}
set added_groups [expr {$group - $last_group}]
puts "spares: [dict size $squares] squares with logic, $served_squares already served"
if {$added_groups > 0} {
  puts "spares: $added_groups groups added, [format spare_g%03d $first_group] to [format spare_g%03d $group], [llength $spares] cells"
} else {
  puts "spares: 0 groups added"
}

filler_placement -prefix SPARE14_FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match SPARE14_FILL_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "spares: added [llength $added] cells, removed [llength $removed_fill] fill cells"

# Every cell of the start but the removed fill keeps its master and place,
# and every spare of the start its nets.
set changed 0
set removed {}
foreach name $removed_fill {
  dict set removed $name 1
}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    if {![dict exists $removed $name]} {
      puts "spares: $name of the start is gone"
      incr changed
    }
    continue
  }
  if {$place ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "spares: $name moved or changed master"
    incr changed
  }
}
dict for {name pins} $start_ties {
  set inst [$block findInst $name]
  dict for {pin net_name} $pins {
    set net [[$inst findITerm $pin] getNet]
    if {[expr {$net == "NULL" ? "" : [$net getName]}] ne $net_name} {
      puts "spares: $name/$pin left $net_name"
      incr changed
    }
  }
}
if {$changed > 0} {
  error "spares: $changed cells of the start changed"
}

# routing of the new nets
set new_nets {}
foreach net [$block getNets] {
  if {[$net getWire] == "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend new_nets [$net getName]
  }
}
puts "spares: routing [llength $new_nets] new nets"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/reports/7_spare_drc.rpt

# layout checks
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(CHECKS_SCRIPT)
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/7_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/7_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v

set report [open $::env(OUT_DIR)/reports/spares.tsv w]
puts $report "name\tmaster\tx_um\ty_um"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [join [list $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
}
close $report

puts "spares: worst setup slack $start_setup ps at the start, [sta::format_time [sta::worst_slack_cmd max] 1] ps after"
report_corners 7_spares
