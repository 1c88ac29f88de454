# Spreads ports evenly over [from, to] of one die edge, on the tracks of a
# layer that runs across that edge.
proc place_edge_pins {ports from to edge layer} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set tech [ord::get_db_tech]
  set tech_layer [$tech findLayer $layer]
  set dbu [$tech getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set across [expr {$edge == "south" || $edge == "north"}]
  set pitch [expr {($across ? [$tech_layer getPitchX] : [$tech_layer getPitchY]) / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  switch $edge {
    south { set fixed [expr {[$die yMin] / double($dbu)}] }
    north { set fixed [expr {[$die yMax] / double($dbu)}] }
    west { set fixed [expr {[$die xMin] / double($dbu)}] }
    east { set fixed [expr {[$die xMax] / double($dbu)}] }
  }

  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "[lindex $ports 0]: $count pins do not fit in [expr {$to - $from}] um"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch + $width / 2}]
    if {$across} {
      set location [list $along $fixed]
      set size [list $width [expr {4 * $width}]]
    } else {
      set location [list $fixed $along]
      set size [list [expr {4 * $width}] $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# bit-level port names of a bus or scalar, lowest bit first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
