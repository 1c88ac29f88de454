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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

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

# free space
# A run is a stretch of a row that holds only fill, so a spare can take any
# part of it. Taps and logic end a run.
set fill_masters $::env(FILL_CELLS)
set physical_masters $::env(PHYSICAL_CELLS)
set fill_by_row {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  } elseif {[lsearch -exact $physical_masters [$master getName]] < 0} {
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
puts "spares: [dict size $runs] runs of fill, [expr {[llength $logic] / 2}] logic cells"

# The nearest run that fits takes the cell; the fill under it goes, and the
# rest of the run stays free for the next cell. A reserve keeps room on the
# right for a cell that must stand beside it.
proc place_near {name master_name x y {reserve 0}} {
  global runs run_count fill_by_row site_width block db
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set need [expr {$width + $reserve}]
  set best ""
  set best_distance ""
  dict for {id run} $runs {
    lassign $run ry rx0 rx1 orient
    if {$rx1 - $rx0 < $need} {
      continue
    }
    set left [expr {min(max($x - $need / 2, $rx0), $rx1 - $need)}]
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

# groups
# One group for each square of the grid that holds logic, at the centre of
# that logic, so that squares half over a macro pull their group off it.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
puts "spares: grid of $columns x $lines squares, [format %.2f [expr {$pitch_x / [$block getDbUnitsPerMicron]}]] x [format %.2f [expr {$pitch_y / [$block getDbUnitsPerMicron]}]] um"
set squares {}
foreach {x y} $logic {
  set key [format %03d,%03d [expr {int(($x - [$core xMin]) / $pitch_x)}] [expr {int(($y - [$core yMin]) / $pitch_y)}]]
  dict lappend squares $key [list $x $y]
}
set group 0
set spares {}
foreach key [lsort [dict keys $squares]] {
  set cells [dict get $squares $key]
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set prefix [format "spare_g%03d" $group]
  incr group
  set members {}
  foreach {kind master_name count} $kinds {
    if {$kind eq "tie"} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [place_near ${prefix}_${kind}_$index $master_name $x $y]
    }
  }
  set tie_master [lindex $kinds [expr {[lsearch -exact $kinds tie] + 1}]]
  set tie [place_near ${prefix}_tie_0 $tie_master $x $y]
  set net [odb::dbNet_create $block ${prefix}_tie_lo]
  [output_iterm $tie] connect $net
  foreach inst $members {
    tie_inputs $inst $net
  }
  lappend spares {*}$members $tie
}
puts "spares: $group groups, [llength $spares] cells"

# level's own additions
if {[info exists ::env(SPARE_EXTRA_SCRIPT)] && $::env(SPARE_EXTRA_SCRIPT) ne ""} {
  source $::env(SPARE_EXTRA_SCRIPT)
}

filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match SPARE_FILL_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "spares: added [llength $added] cells, removed [llength $removed_fill] fill cells"

# routing of the new nets
set new_nets {}
foreach net [$block getNets] {
  if {[$net getWire] == "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend new_nets [$net getName]
  }
}
puts "spares: routing [llength $new_nets] new nets"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/reports/6_spare_drc.rpt

# layout checks
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(CHECKS_SCRIPT)
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/6_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/6_drc.rpt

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

report_corners 6_spares
