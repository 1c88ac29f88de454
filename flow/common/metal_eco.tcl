source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]

# base layers of the start, to be held
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# kinds
set kinds {}
set channel [open $::env(SPARE_KINDS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] kind master_name
  dict set kinds $kind $master_name
}
close $channel

# unused spares by kind
# A spare is free while its output drives nothing.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_eco: [$inst getName] has no output"
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_([a-z0-9_]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    if {$kind eq "tie" || $kind eq "mux2_select"} {
      continue
    }
    if {[[output_iterm $inst] getNet] == "NULL"} {
      dict lappend free $kind $inst
    }
  }
}
dict for {kind insts} $free {
  puts "metal_eco: $kind: [llength $insts] free spares"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# names as written, with the brackets that the database escapes
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set name [escaped $name]
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "metal_eco: new net $name"
  }
  return $net
}

# Only an output may start a new net. An input named to a net that the
# layout lacks, such as one renamed since the change list was written, would
# otherwise float.
proc pin_net {iterm name} {
  if {[$iterm isInputSignal] && [$::block findNet [escaped $name]] == "NULL"} {
    error "metal_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is an input, and no net $name exists"
  }
  return [find_net $name]
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst [escaped $inst_name]]
  if {$inst == "NULL"} {
    error "metal_eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

set touched {}
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The nearest free spare of the gate's function takes it, if it lies within
# the reach of the pins that the gate will join.
proc map_gate {name kind pins} {
  if {![dict exists $::kinds $kind] || $kind in {tie mux2_select}} {
    error "metal_eco: gate $name needs $kind, which no spare provides"
  }

  # An anchor (at=CELL) places the gate at that cell, where the pins' own
  # centre would be pulled away by a net of wide fanout.
  set anchor ""
  set clock_root ""
  set net_pins {}
  foreach {pin net_name} $pins {
    if {$pin eq "at"} {
      set anchor $net_name
    } elseif {$kind eq "sdff" && $pin eq "CLK"} {
      if {![regexp {^leaf:(\S+)$} $net_name -> clock_root]} {
        error "metal_eco: gate $name takes its clock as CLK=leaf:ROOT, not $net_name"
      }
    } else {
      lappend net_pins $pin $net_name
    }
  }
  if {$kind eq "sdff" && $clock_root eq ""} {
    error "metal_eco: gate $name is a flop without CLK=leaf:ROOT"
  }
  set pins $net_pins

  if {$anchor ne ""} {
    set anchor_inst [$::block findInst [escaped $anchor]]
    if {$anchor_inst == "NULL"} {
      error "metal_eco: gate $name is placed at $anchor, which is no cell"
    }
    lassign [center $anchor_inst] x y
  } else {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net_name} $pins {
      set net [$::block findNet [escaped $net_name]]
      if {$net == "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      error "metal_eco: gate $name joins no existing net"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  set best ""
  set best_distance ""
  foreach inst [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::reach} {
    set nearest [expr {$best eq "" ? "none left" : "nearest at [format %.1f [ord::dbu_to_microns $best_distance]] um"}]
    error "metal_eco: gate $name needs $kind, and no free spare lies within [ord::dbu_to_microns $::reach] um ($nearest)"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  set spare_name [$best getName]
  set origin [expr {$anchor eq "" ? "its pins" : $anchor}]
  puts "metal_eco: gate $name on $spare_name, [format %.1f [ord::dbu_to_microns $best_distance]] um from $origin"
  puts $::report [join [list $name $kind $spare_name [[$best getMaster] getName] [format %.2f [ord::dbu_to_microns $best_distance]]] \t]

  # The multiplexer is the AO22 and its select inverter: Y = S ? B : A.
  if {$kind eq "mux2"} {
    set select [$::block findInst [regsub {_mux2_} $spare_name {_mux2_select_}]]
    if {$select == "NULL"} {
      error "metal_eco: $spare_name has no select inverter"
    }
    set select_net [find_net ${spare_name}_select_n]
    set connections {}
    foreach {pin net_name} $pins {
      switch $pin {
        S {
          lappend connections $best A1 $net_name $select A $net_name
        }
        B {
          lappend connections $best A2 $net_name
        }
        A {
          lappend connections $best B2 $net_name
        }
        Y {
          lappend connections $best Y $net_name
        }
        default {
          error "metal_eco: gate $name has no pin $pin on a mux2"
        }
      }
    }
    move_pin [$select findITerm Y] $select_net
    move_pin [$best findITerm B1] $select_net
    foreach {inst pin net_name} $connections {
      set iterm [$inst findITerm $pin]
      move_pin $iterm [pin_net $iterm $net_name]
    }
    return
  }
  foreach {pin net_name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm == "NULL"} {
      error "metal_eco: gate $name ($kind) has no pin $pin"
    }
    move_pin $iterm [pin_net $iterm $net_name]
  }
  if {$clock_root ne ""} {
    join_clock_leaf $name $best $clock_root
  }
}

# clock leaves
# A tree runs from its root net through buffers and inverters; a leaf is a
# net of it that clocks a register. ROOT is a net or the INSTANCE/PIN that
# drives one, such as a clock gate's output.
proc root_net {root} {
  if {[regexp {^(.+)/([^/]+)$} $root -> inst_name pin]} {
    set net [[find_iterm $inst_name $pin] getNet]
  } else {
    set net [$::block findNet [escaped $root]]
  }
  if {$net == "NULL"} {
    error "metal_eco: clock root $root is no net"
  }
  return $net
}

proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc clock_leaves {root} {
  set leaves {}
  set pending [list [root_net $root]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        set next [[output_iterm $inst] getNet]
        if {$next != "NULL"} {
          lappend pending $next
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match spare_g* [$inst getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

# clock arrival at each sink of a leaf, the latest edge at the slow corner
proc leaf_arrivals {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set pin [get_pins [escaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc leaf_figures {arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [llength $arrivals] [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# The flop's clock pin leaves its group's tie for the leaf of the named
# tree whose nearest register lies closest to the spare.
set moved_clocks {}
proc join_clock_leaf {name spare root} {
  lassign [center $spare] sx sy
  set best ""
  set best_distance ""
  dict for {net_name sinks} [clock_leaves $root] {
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net_name
        set best_distance $distance
        set best_sinks $sinks
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: gate $name: clock root $root reaches no register"
  }
  set before [leaf_figures [leaf_arrivals $best_sinks]]
  set clock_iterm [$spare findITerm CLK]
  move_pin $clock_iterm [$::block findNet $best]
  set distance_um [format %.1f [ord::dbu_to_microns $best_distance]]
  puts "metal_eco: gate $name clocked from $best, whose nearest register lies $distance_um um away"
  lappend ::moved_clocks [list $name [$spare getName] $best $distance_um $best_sinks $before]
}

# The sinks' arrivals before the change need the start's parasitics.
set channel [open $::env(ECO_CHANGES)]
set change_text [read $channel]
close $channel
if {[regexp -line {^\s*gate\s+\S+\s+sdff\s} $change_text]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# changes
set report [open $::env(OUT_DIR)/reports/metal_eco.tsv w]
puts $report "gate\tkind\tspare\tmaster\tdistance_um"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set changes 0
set channel [open $::env(ECO_CHANGES)]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin net_name]} {
          error "metal_eco: cannot read '$word' in: $line"
        }
        lappend pins $pin $net_name
      }
      map_gate [lindex $words 1] [lindex $words 2] $pins
    }
    connect {
      if {[llength $words] != 4} {
        error "metal_eco: cannot read: $line"
      }
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      move_pin $iterm [pin_net $iterm [lindex $words 3]]
      puts "metal_eco: [lindex $words 1]/[lindex $words 2] to [lindex $words 3]"
    }
    disconnect {
      if {[llength $words] != 3} {
        error "metal_eco: cannot read: $line"
      }
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      touch [$iterm getNet]
      $iterm disconnect
      puts "metal_eco: [lindex $words 1]/[lindex $words 2] left open"
    }
    default {
      error "metal_eco: cannot read: $line"
    }
  }
  incr changes
}
close $channel
close $report
if {$changes == 0} {
  error "metal_eco: $::env(ECO_CHANGES) holds no change"
}

# every touched net keeps one driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal_eco: net $name has $drivers drivers"
  }
}

# routing of the touched nets only
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "metal_eco: $changes changes, rerouting [llength $rerouted] nets: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/reports/6_metal_drc.rpt

# The base layers must be those of the start: same cells, masters, places.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]
      || [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal_eco: base layers changed at $name"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "metal_eco: the base layers changed"
}

# layout checks
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(CHECKS_SCRIPT)
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/6_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/6_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v

report_corners 6_metal_eco

# clock leaves that took a spare flop, in the sign-off extraction
if {[llength $moved_clocks] > 0} {
  set leaf_report [open $::env(OUT_DIR)/reports/metal_eco_leaves.tsv w]
  puts $leaf_report "gate\tspare\tleaf\tdistance_um\twhen\tsinks\tlatency_min_ps\tlatency_max_ps\tskew_ps\tspare_latency_ps"
  foreach moved $moved_clocks {
    lassign $moved name spare_name leaf distance_um sinks before
    set spare_iterm [[$block findInst $spare_name] findITerm CLK]
    set after [leaf_figures [leaf_arrivals [concat $sinks [list $spare_iterm]]]]
    set spare_arrival [format %.1f [lindex [leaf_arrivals [list $spare_iterm]] 0]]
    puts $leaf_report [join [concat [list $name $spare_name $leaf $distance_um before] $before [list {}]] \t]
    puts $leaf_report [join [concat [list $name $spare_name $leaf $distance_um after] $after [list $spare_arrival]] \t]
    lassign $before count low high skew
    puts "metal_eco: leaf $leaf before: $count sinks, latency $low to $high ps, skew $skew ps"
    lassign $after count low high skew
    puts "metal_eco: leaf $leaf after: $count sinks, latency $low to $high ps, skew $skew ps, $spare_name at $spare_arrival ps"
  }
  close $leaf_report
}
