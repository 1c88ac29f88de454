source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)

# cell libraries that the start lacks, such as the SLVT cells
set db [ord::get_db]
foreach lef $::env(CELL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] == "NULL"} {
    read_lef -library $lef
  }
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]

# group members in their start order
# A master swap moves the cell to the end of its group, so the groups are
# written back in the start order.
set group_members {}
foreach group [$block getGroups] {
  dict set group_members [$group getName] [lmap inst [$group getInsts] {$inst getName}]
}

# settings, in ps
set setup_floor $::env(SPEED_SETUP_FLOOR)
set output_floor [expr {$setup_floor + $::env(SPEED_OUTPUT_MARGIN)}]
set hold_floor $::env(SPEED_HOLD_FLOOR)
set path_limit $::env(SPEED_PATHS)
puts "speed_eco: setup floor $setup_floor ps, $output_floor ps at outputs, hold floor $hold_floor ps"

# faster twins of the same footprint, checked against the kit's LEFs
source $::env(VT_PAIRS)

proc cell_of {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc worst_setup {} {
  set slacks [lmap path [find_timing_paths -path_delay max] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc worst_output {} {
  set slacks [lmap path [find_timing_paths -path_delay max -to [all_outputs]] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc worst_hold {corner} {
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# failing setup paths, one for each endpoint
proc failing_paths {} {
  set paths [find_timing_paths -path_delay max -group_path_count $::path_limit -endpoint_path_count 1 \
    -slack_max $::setup_floor]
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count $::path_limit \
      -endpoint_path_count 1 -slack_max $::output_floor] {
    lappend paths $path
  }
  foreach entry $::extra_pins {
    lassign $entry pin margin
    foreach path [find_timing_paths -path_delay max -to $pin -slack_max [expr {$::setup_floor + $margin}]] {
      lappend paths $path
    }
  }
  return $paths
}

# Endpoints that another analysis reads tighter than this session keep a
# margin above the floor: pairs of a name pattern and a margin in ps.
set extra_margins [expr {[info exists ::env(SPEED_EXTRA_MARGINS)] ? $::env(SPEED_EXTRA_MARGINS) : ""}]
set extra_pins {}
foreach {pattern margin} $extra_margins {
  foreach pin [all_registers -data_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend extra_pins [list $pin $margin]
    }
  }
  puts "speed_eco: [llength $extra_pins] register inputs so far keep margins, $pattern $margin ps"
}

proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend names [get_full_name [get_property $pin instance]]
  }
  return [lsort -unique $names]
}

proc vt_class {master} {
  return [lindex [split $master _] end]
}

proc report_paths {file} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
}

report_paths $::env(OUT_DIR)/reports/speed_start.rpt
set start_setup [worst_setup]
set start_output [worst_output]
set start_hold_ss [worst_hold ss]
set start_hold_ff [worst_hold ff]
set start_electrical [electrical_violations]
set start_failing [llength [failing_paths]]
puts "speed_eco: start setup [format %.1f $start_setup] output [format %.1f $start_output] hold ss [format %.1f $start_hold_ss] ff [format %.1f $start_hold_ff], $start_failing endpoints under the floor"
set limit_hold_ss [expr {min($start_hold_ss, $hold_floor)}]
set limit_hold_ff [expr {min($start_hold_ff, $hold_floor)}]

# cells that stay: the clock tree, spares, fixed and physical cells
# The database escapes brackets in names, and the timer does not, so the
# table is kept in the timer's names.
proc timer_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set held [timer_name [$iterm getInst]] "clock tree"
    }
  }
}
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  if {[string match spare_* $name] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    dict set held $name "not changed"
  }
}

set report [open $::env(OUT_DIR)/reports/speed_eco.tsv w]
puts $report "instance\tfrom\tto\tround\tpath_slack_ps"

# threshold swaps on failing paths
# Each round takes every failing endpoint's worst path. A path with RVT cells
# has them moved to LVT, and only a path without RVT cells has its LVT cells
# moved to SLVT, so the faster class goes only where the slower one fell
# short.
set swapped {}
for {set round 1} {$round <= $::env(SPEED_ROUNDS)} {incr round} {
  set changes {}
  set paths [failing_paths]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    set slack [get_property $path slack]
    set by_class {}
    foreach name [path_cells $path] {
      if {[dict exists $held $name]} {
        continue
      }
      set master [get_property [cell_of $name] ref_name]
      if {[dict exists $vt_faster $master]} {
        dict lappend by_class [vt_class $master] $name
      }
    }
    foreach class {R L} {
      if {[dict exists $by_class $class]} {
        foreach name [dict get $by_class $class] {
          if {![dict exists $changes $name]} {
            dict set changes $name $slack
          }
        }
        break
      }
    }
  }
  if {[dict size $changes] == 0} {
    puts "speed_eco: round $round, [llength $paths] endpoints under the floor and no twin left on their paths"
    break
  }
  dict for {name slack} $changes {
    set cell [cell_of $name]
    set master [get_property $cell ref_name]
    set twin [dict get $vt_faster $master]
    replace_cell $cell [lindex [get_lib_cells $twin] 0]
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    puts $report [join [list $name $master $twin $round [format %.1f $slack]] \t]
  }
  puts "speed_eco: round $round, [llength $paths] endpoints under the floor, [dict size $changes] cells swapped, setup [format %.1f [worst_setup]]"
}

# hold and electrical limits
# A swapped cell on a path short of hold goes back one class, and the check
# runs again until no such cell is left.
for {set round 1} {$round <= 20} {incr round} {
  set back {}
  foreach {corner limit} [list ss $limit_hold_ss ff $limit_hold_ff] {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $limit] {
      foreach name [path_cells $path] {
        if {[dict exists $swapped $name]} {
          dict set back $name "hold at $corner"
        }
      }
    }
  }
  if {[dict size $back] == 0} {
    break
  }
  dict for {name why} $back {
    set cell [cell_of $name]
    set master [get_property $cell ref_name]
    set slower [dict get $vt_slower $master]
    replace_cell $cell [lindex [get_lib_cells $slower] 0]
    if {$slower eq [dict get $swapped $name]} {
      dict unset swapped $name
    }
    puts $report [join [list $name $master $slower back ""] \t]
    puts "speed_eco: $name back to $slower ($why)"
  }
}
close $report

set counts {}
dict for {name master} $swapped {
  set now [get_property [cell_of $name] ref_name]
  dict incr counts "[vt_class $master] to [vt_class $now]"
}
dict for {key count} $counts {
  puts "speed_eco: swapped $key: $count"
}

report_paths $::env(OUT_DIR)/reports/speed_end.rpt
set setup [worst_setup]
set output [worst_output]
set hold_ss [worst_hold ss]
set hold_ff [worst_hold ff]
set failing [llength [failing_paths]]
puts "speed_eco: end setup [format %.1f $setup] output [format %.1f $output] hold ss [format %.1f $hold_ss] ff [format %.1f $hold_ff], $failing endpoints under the floor, [dict size $swapped] cells changed"
if {[electrical_violations] > $start_electrical} {
  error "speed_eco: [electrical_violations] slew, capacitance and fanout violations, [expr {[electrical_violations] - $start_electrical}] new"
}
if {$hold_ss < $limit_hold_ss || $hold_ff < $limit_hold_ff} {
  error "speed_eco: hold is left below its floor"
}
if {$failing > 0 && !$::env(SPEED_ALLOW_OPEN)} {
  error "speed_eco: $failing endpoints are left under the setup floor"
}

# A twin has the footprint and pins of its cell, so every wire stays.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  foreach name [dict get $group_members [$group getName]] {
    $group addInst [$block findInst $name]
  }
}

source $::env(CHECKS_SCRIPT)
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v
report_corners 6_speed_eco
