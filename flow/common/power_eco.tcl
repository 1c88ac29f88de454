source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set db [ord::get_db]

# group members in their start order
# A master swap moves the cell to the end of its group, and the order of
# swaps varies between runs, so the groups are written in the start order.
set group_members {}
foreach group [$block getGroups] {
  dict set group_members [$group getName] [lmap inst [$group getInsts] {$inst getName}]
}

set report [open $::env(OUT_DIR)/reports/power_eco.tsv w]
puts $report "instance\tfrom\tto\taction\tslack_before_ps\tslack_after_ps\treason"

# settings, in ps
set setup_floor $::env(POWER_SETUP_FLOOR)
set hold_floor $::env(POWER_HOLD_FLOOR)
set resize_floor $::env(POWER_RESIZE_FLOOR)
set routed_floor $::env(POWER_ROUTED_SETUP_FLOOR)
puts "power_eco: setup floor $setup_floor ps, $resize_floor ps for a resize, $routed_floor ps after routing, hold floor $hold_floor ps, guards in other modes $::env(POWER_MODE_GUARD) and $::env(POWER_MODE_HOLD_GUARD) ps"

# twins checked against the kit's LEFs
source $::env(VT_PAIRS)

# The database escapes brackets in names, and the timer does not, so a
# path's cells are looked up in the database's form. Release 1.2 was built
# without this lookup, so its cells with a bracket in their name were never
# taken back or guarded, and its rebuild keeps that with POWER_NAME_LOOKUP 0.
proc database_name {name} {
  if {!$::env(POWER_NAME_LOOKUP)} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# worst slack of each instance in the modes that this session does not load
# A cell closer than the guards to a setup or hold limit in such a mode stays.
set other_mode {}
foreach file $::env(OTHER_MODE_SLACK) {
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name setup hold
    if {$setup < $::env(POWER_MODE_GUARD) || $hold < $::env(POWER_MODE_HOLD_GUARD)} {
      dict set other_mode [database_name $name] [format "%s setup %.1f hold %.1f" [file rootname [file tail $file]] $setup $hold]
    }
  }
  close $channel
}

# cells that a timing run of another mode found on a path under its limit
if {[info exists ::env(POWER_KEEP)] && $::env(POWER_KEEP) ne ""} {
  set channel [open $::env(POWER_KEEP)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name why
    if {![dict exists $other_mode $name]} {
      dict set other_mode $name $why
    }
  }
  close $channel
}

proc cell_of {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc worst_hold {corner} {
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

# total leakage at a corner, in mW
proc leakage {corner} {
  sta::redirect_string_begin
  report_power -corner $corner -digits 6
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[lindex $line 0] eq "Total"} {
      return [expr {[lindex $line 3] * 1e3}]
    }
  }
  error "power_eco: no total in the power report at $corner"
}

# one path comes back for each path group
proc worst_setup {} {
  set slacks [lmap path [find_timing_paths -path_delay max] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

# worst setup slack through a cell, over all its signal pins
proc cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# instances on the nets of the pins that report_check_types lists as violated
proc electrical_suspects {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      continue
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      lappend names [database_name [get_full_name [get_property $other instance]]]
    }
  }
  return [lsort -unique $names]
}

# The top's port budgets count from the mean clock arrival of its own
# registers, which lies later than the mean across the flat engine, so its
# output paths keep a margin that the flat timing uses up.
set output_floor [expr {$setup_floor + $::env(POWER_OUTPUT_MARGIN)}]

proc worst_output {} {
  set slacks [lmap path [find_timing_paths -path_delay max -to [all_outputs]] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

set start_setup [worst_setup]
set start_output [worst_output]
puts "power_eco: start output setup [format %.1f $start_output], floor $output_floor ps"
set start_hold_ss [worst_hold ss]
set start_hold_ff [worst_hold ff]
puts "power_eco: start setup [format %.1f $start_setup] hold ss [format %.1f $start_hold_ss] ff [format %.1f $start_hold_ff]"
set start_leakage_ss [leakage ss]
set start_leakage_ff [leakage ff]
set start_electrical [electrical_violations]
puts "power_eco: start slew, capacitance and fanout violations $start_electrical"
set limit_hold_ss [expr {min($start_hold_ss, $hold_floor)}]
set limit_hold_ff [expr {min($start_hold_ff, $hold_floor)}]

# the clock tree and physical cells stay
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

set candidates {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {!([string match *_ASAP7_75t_L $master] || [string match *_ASAP7_75t_SL $master])
      || [llength [get_lib_cells -quiet $master]] == 0} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict set kept $name "clock tree"
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict set kept $name "dont_touch"
    continue
  }
  if {![dict exists $vt_twin $master]} {
    dict set kept $name "no twin of the same footprint"
    continue
  }
  set cell [cell_of $name]
  if {[dict exists $other_mode $name]} {
    dict set kept $name "other mode, [dict get $other_mode $name]"
    continue
  }
  lappend candidates [list $name [cell_slack $cell]]
}
puts "power_eco: [llength $candidates] LVT and SLVT cells are candidates, [dict size $kept] kept before timing"

# threshold swaps, most slack first
# Each cell moves one class down, SLVT to LVT or LVT to RVT.
# Each swap is timed at once. A swap that leaves any path through the cell
# under the floor is taken back, so every path through a changed cell has been
# timed after its own last change.
set swapped {}
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name before
  if {$before < $setup_floor} {
    dict set kept $name [format "setup slack %.1f" $before]
    continue
  }
  set cell [cell_of $name]
  set master [get_property $cell ref_name]
  set twin [dict get $vt_twin $master]
  replace_cell $cell [lindex [get_lib_cells $twin] 0]
  set after [cell_slack $cell]
  if {$after < $setup_floor} {
    replace_cell $cell [lindex [get_lib_cells $master] 0]
    dict set kept $name [format "setup slack %.1f, %.1f as RVT" $before $after]
    continue
  }
  # with two steps, a cell that keeps the floor as LVT tries RVT as well
  if {[info exists ::env(POWER_TWO_STEPS)] && $::env(POWER_TWO_STEPS) && [dict exists $vt_twin $twin]} {
    set slower [dict get $vt_twin $twin]
    replace_cell $cell [lindex [get_lib_cells $slower] 0]
    set lower [cell_slack $cell]
    if {$lower < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells $twin] 0]
    } else {
      set twin $slower
      set after $lower
    }
  }
  dict set swapped $name [list $master $twin $before $after]
}
puts "power_eco: [dict size $swapped] cells swapped to their slower twins"

# smaller drives
# A cell takes the next smaller drive of its own threshold class that is no
# wider and not barred, while the floor holds. Its pins move, so its nets are
# routed again below.
proc dont_use {master} {
  foreach pattern $::env(PNR_DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc smaller_drive {master} {
  set suffix [lindex [split $master _] end]
  set width [[$::db findMaster $master] getWidth]
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set best ""
  set best_area 0
  foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells $master] 0]] {
    set other [get_name $equivalent]
    if {$other eq $master || [lindex [split $other _] end] ne $suffix || [dont_use $other]} {
      continue
    }
    set other_master [$::db findMaster $other]
    if {$other_master == "NULL" || [$other_master getWidth] > $width} {
      continue
    }
    set other_area [get_property $equivalent area]
    if {$other_area < $area && $other_area > $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

set resized {}
if {$::env(POWER_RESIZE)} {
  set sizing {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[dict exists $other_mode $name]} {
      continue
    }
    if {[get_lib_cells -quiet $master] eq "" || [$inst findITerm CLK] != "NULL"} {
      continue
    }
    set smaller [smaller_drive $master]
    if {$smaller ne ""} {
      lappend sizing [list $name $master $smaller [cell_slack [cell_of $name]]]
    }
  }
  foreach entry [lsort -real -decreasing -index 3 $sizing] {
    lassign $entry name master smaller before
    if {$before < $resize_floor} {
      continue
    }
    set cell [cell_of $name]
    replace_cell $cell [lindex [get_lib_cells $smaller] 0]
    set after [cell_slack $cell]
    if {$after < $resize_floor} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      continue
    }
    dict set resized $name [list $master $smaller $before $after]
  }
  puts "power_eco: [dict size $resized] cells resized"
}

# hold, slew, capacitance and fanout over the whole block
# A change that leaves an endpoint short of hold, or a pin over a limit, is
# taken back on the failing path, and the check runs again.
proc take_back {name why} {
  set cell [cell_of $name]
  if {[dict exists $::swapped $name]} {
    lassign [dict get $::swapped $name] master
    dict unset ::swapped $name
  } else {
    lassign [dict get $::resized $name] master
    dict unset ::resized $name
  }
  replace_cell $cell [lindex [get_lib_cells $master] 0]
  dict set ::kept $name $why
  puts "power_eco: $name back to $master ($why)"
}

for {set round 1} {$round <= 20} {incr round} {
  set back 0
  foreach {corner limit} [list ss $limit_hold_ss ff $limit_hold_ff] {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $limit] {
      foreach point [get_property $path points] {
        set name [database_name [get_full_name [get_property [get_property $point pin] instance]]]
        if {[dict exists $swapped $name] || [dict exists $resized $name]} {
          take_back $name "hold at $corner"
          incr back
        }
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_floor] {
    foreach point [get_property $path points] {
      set name [database_name [get_full_name [get_property [get_property $point pin] instance]]]
      if {[dict exists $swapped $name] || [dict exists $resized $name]} {
        take_back $name "setup"
        incr back
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -slack_max $output_floor] {
    foreach point [get_property $path points] {
      set name [database_name [get_full_name [get_property [get_property $point pin] instance]]]
      if {[dict exists $swapped $name] || [dict exists $resized $name]} {
        take_back $name "setup at an output"
        incr back
      }
    }
  }
  if {[electrical_violations] > $start_electrical} {
    foreach name [electrical_suspects] {
      if {[dict exists $swapped $name] || [dict exists $resized $name]} {
        take_back $name "slew, capacitance or fanout"
        incr back
      }
    }
  }
  if {$back == 0} {
    break
  }
  puts "power_eco: round $round took back $back cells"
}

set setup [worst_setup]
set hold_ss [worst_hold ss]
set hold_ff [worst_hold ff]
puts "power_eco: leakage at ss [format %.4f $start_leakage_ss] to [format %.4f [leakage ss]] mW, at ff [format %.4f $start_leakage_ff] to [format %.4f [leakage ff]] mW"
set output [worst_output]
puts "power_eco: end setup [format %.1f $setup] hold ss [format %.1f $hold_ss] ff [format %.1f $hold_ff] output [format %.1f $output]"
if {$output < min($start_output, $output_floor)} {
  report_checks -path_delay max -to [all_outputs] -format full -digits 1
  error "power_eco: output setup [format %.1f $output] is below its floor"
}
if {$setup < min($start_setup, $setup_floor) || $hold_ss < $limit_hold_ss || $hold_ff < $limit_hold_ff} {
  error "power_eco: timing is left below its floor"
}
if {[electrical_violations] > $start_electrical} {
  error "power_eco: [electrical_violations] slew, capacitance and fanout violations, [expr {[electrical_violations] - $start_electrical}] new"
}

# why each remaining LVT cell stays, with the class of its worst path
proc path_class {name} {
  set outputs [get_pins -of_objects [cell_of $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay max -through $outputs] 0]
  if {$path eq ""} {
    return "untimed"
  }
  set from [expr {[get_property [get_property $path startpoint] is_port] ? "input" : "register"}]
  set to [expr {[get_property [get_property $path endpoint] is_port] ? "output" : "register"}]
  return "$from to $to"
}

dict for {name entry} $swapped {
  lassign $entry from to before after
  puts $report [join [list $name $from $to swap [format %.1f $before] [format %.1f $after] ""] \t]
}
dict for {name entry} $resized {
  lassign $entry from to before after
  puts $report [join [list $name $from $to resize [format %.1f $before] [format %.1f $after] ""] \t]
}
set kept_classes {}
dict for {name why} $kept {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {!([string match *_ASAP7_75t_L $master] || [string match *_ASAP7_75t_SL $master])} {
    continue
  }
  set class ""
  if {[string match "setup*" $why] || [string match "other mode*" $why] || [string match "hold*" $why]} {
    set class [path_class $name]
  }
  dict incr kept_classes "$why[expr {$class ne "" ? ", $class" : ""}]"
  puts $report [join [list $name $master $master keep "" "" [string trim "$why, $class" ", "]] \t]
}
close $report
foreach reason {"clock tree" "dont_touch" "no twin" "other mode" "setup" "hold" "slew"} {
  set count 0
  dict for {key value} $kept_classes {
    if {[string match "$reason*" $key]} {
      incr count $value
    }
  }
  puts "power_eco: kept LVT, $reason: $count"
}
foreach class {"register to register" "input to register" "register to output" "input to output" "untimed"} {
  set count 0
  dict for {key value} $kept_classes {
    if {[string match "*, $class" $key]} {
      incr count $value
    }
  }
  puts "power_eco: kept LVT on timing, $class: $count"
}

# placement and routing of resized cells
# A Vt twin has the footprint and pins of its LVT cell, so it keeps every
# wire. A narrower cell leaves a gap for fill, and its pins move, so only its
# own nets are routed again.
set rerouted {}
if {[dict size $resized] > 0} {
  dict for {name entry} $resized {
    replace_cell [cell_of $name] [lindex [get_lib_cells [lindex $entry 0]] 0]
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental
  set touched {}
  dict for {name entry} $resized {
    set cell [cell_of $name]
    replace_cell $cell [lindex [get_lib_cells [lindex $entry 1]] 0]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] != "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  filler_placement -prefix POWER_FILL_ $::env(FILL_CELLS)
  check_placement
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT_DIR)/reports/6_power_drc.rpt
}
puts "power_eco: rerouted [llength $rerouted] nets"

# supplies of new fill and changed masters
# A database read from DEF holds no connection rules, so they are given again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# layout checks
source $::env(CHECKS_SCRIPT)
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/6_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/6_drc.rpt

foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  foreach name [dict get $group_members [$group getName]] {
    $group addInst [$block findInst $name]
  }
}

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners 6_power_eco
set setup [worst_setup]
set hold_ss [worst_hold ss]
set hold_ff [worst_hold ff]
set output [worst_output]
puts "power_eco: routed setup [format %.1f $setup] hold ss [format %.1f $hold_ss] ff [format %.1f $hold_ff] output [format %.1f $output]"
if {$output < min($start_output, $output_floor - ($setup_floor - $routed_floor))} {
  error "power_eco: routed output setup [format %.1f $output] is below its floor"
}
if {$setup < min($start_setup, $routed_floor) || $hold_ss < $limit_hold_ss || $hold_ff < $limit_hold_ff} {
  error "power_eco: routed timing is below its floor"
}
