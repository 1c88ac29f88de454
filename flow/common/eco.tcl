source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/report_corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set touched {}
set removed {}
set added_names {}

# registers of the start database by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] != "NULL" && [$inst findITerm D] != "NULL"} {
    regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} name
    dict lappend registers $name $inst
  }
}

# A port's cone starts behind its input buffer, where the flow put one.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]] && [[$inst getMaster] getName] ne "" \
        && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc leaf_net {leaf} {
  switch [lindex $leaf 0] {
    port {
      return [port_net [lindex $leaf 1]]
    }
    register {
      set name [lindex $leaf 1]
      if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco: register $name is not a single flop of the start database"
      }
      set iterm [[lindex [dict get $::registers $name] 0] findITerm [lindex $leaf 2]]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "eco: register $name has no net on [lindex $leaf 2]"
      }
      return [$iterm getNet]
    }
    net {
      set net [$::block findNet [lindex $leaf 1]]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $::block [lindex $leaf 1]]
      }
      return $net
    }
  }
  error "eco: unknown leaf $leaf"
}

# cone cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin leaf} $pins {
    set net [leaf_net $leaf]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

# data pins of the changed registers
set changed {}
foreach entry $eco_registers {
  lassign $entry name pin leaf
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: register $name is not a single flop of the start database"
  }
  set inst [lindex [dict get $registers $name] 0]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [leaf_net $leaf]
  if {$old != "NULL" && [$old getName] eq [$new getName]} {
    puts "eco: [$inst getName]/$pin keeps [$new getName]"
    continue
  }
  $iterm disconnect
  $iterm connect $new
  lappend touched [$old getName] [$new getName]
  lappend changed [$inst getName]/$pin
  puts "eco: [$inst getName]/$pin from [$old getName] to [$new getName]"
}
if {[llength $changed] == 0} {
  error "eco: the patch changes no register"
}

# dead logic
# A cell whose outputs reach no pin or port is removed, until none is left.
# Flops, the clock tree and physical cells stay.
proc dead {inst} {
  if {[$inst findITerm CLK] != "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: removed [llength $removed] cells: $removed"

# hold at the changed pins
# The new cone is timed on estimated wires, which read a few picoseconds
# more hold than extraction, so the margin here is wider than the flow's. A
# pin short of it gets delay buffers one at a time, placed beside it.
proc hold_slack {pin} {
  set worst 1e9
  foreach corner {ss ff} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  if {$worst == 1e9} {
    error "eco: $pin has no hold path"
  }
  return $worst
}

estimate_parasitics -placement
set hold_buffers 0
foreach pin $changed {
  set count 0
  while {[set slack [hold_slack $pin]] < $::env(ECO_HOLD_MARGIN)} {
    if {$count == $::env(ECO_HOLD_BUFFERS_MAX)} {
      error "eco: hold at $pin stays at [format %.1f $slack] after $count buffers"
    }
    puts "eco: hold slack at $pin [format %.1f $slack], buffer [incr count]"
    set location [[[$block findITerm $pin] getInst] getLocation]
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend added [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
  }
  puts "eco: hold slack at $pin [format %.1f $slack] with $count buffers"
  incr hold_buffers $count
}
puts "eco: inserted $hold_buffers hold buffers"

# placement
# Fill next to each new cell gives way, the new cells are legalized with
# every other cell locked, and the gaps are filled again.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  if {[$db findMaster $name] == "NULL"} {
    error "eco: no fill master $name"
  }
  lappend fill_masters $name
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
  set location [$inst getLocation]
  set width [[$inst getMaster] getWidth]
  set freed 0
  set window [ord::microns_to_dbu $::env(ECO_FILL_WINDOW)]
  while {$freed < 2 * $width && $window < 64 * [ord::microns_to_dbu $::env(ECO_FILL_WINDOW)]} {
    set x0 [expr {[lindex $location 0] - $window}]
    set x1 [expr {[lindex $location 0] + $width + $window}]
    set y0 [expr {[lindex $location 1] - $row_height}]
    set y1 [expr {[lindex $location 1] + 2 * $row_height}]
    foreach other [$block getInsts] {
      if {[lsearch -exact $fill_masters [[$other getMaster] getName]] < 0} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr freed [$box getDX]
        lappend removed [$other getName]
        odb::dbInst_destroy $other
      }
    }
    set window [expr {2 * $window}]
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added_names [$inst getName]
  }
}
puts "eco: added [llength $added_names] cells: $added_names"
puts "eco: removed [llength $removed] cells: $removed"

# routing of the touched nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$name eq "" || $net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: rerouted [llength $rerouted] nets: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/reports/6_eco_drc.rpt

# layout checks
source $::env(FLOW_DIR)/common/checks.tcl
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/6_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/6_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners 6_eco
foreach pin $changed {
  set slack [hold_slack $pin]
  puts "eco: routed hold slack at $pin [format %.1f $slack]"
  if {$slack < $::env(HOLD_MARGIN)} {
    error "eco: routed hold slack at $pin is below the margin of $::env(HOLD_MARGIN)"
  }
}
