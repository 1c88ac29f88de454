set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Places a new cell over its port, inside the core, for the legalizer.
proc place_near_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [$core yMin]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# free the scan ties
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm L] getNet] setDoNotTouch 0
  }
}

# scan flops and cells left off
set flops {}
set left_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flops [concat [list $inst] [center $inst]]
  } elseif {[$master isSequential]} {
    lappend left_off "[$inst getName] ([$master getName], no scan input)"
  }
}

# chains by location
# The die is cut into as many strips as chains, with equal flop counts. Each
# chain climbs the west half of its strip and comes back down the east half,
# so both of its ends lie near the south edge, where the scan ports are. Bands
# of four rows are crossed in alternate directions.
set band [expr {4 * 0.27 * $dbu}]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set j 0} {$j < $chain_count} {incr j} {
  set strip [lrange $flops [expr {$j * $total / $chain_count}] [expr {($j + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $inst $x $y]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lrange $flop 2 4]
    }
  }
  if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan chain $j has [llength $order] flops, more than $::env(SCAN_CHAIN_LIMIT)"
  }
  lappend chains $order
}

# stitch
# Each chain gets an input buffer at scan_in, and the output buffer that the
# RTL's tie drove at scan_out now hangs on the last flop. QN feeds the next
# SI, so every chain inverts.
set summary {}
for {set j 0} {$j < $chain_count} {incr j} {
  set order [lindex $chains $j]
  set in_port "$::env(SCAN_IN_PORT)\[$j\]"
  set out_port "$::env(SCAN_OUT_PORT)\[$j\]"

  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$j"]
  [$buffer findITerm A] connect [port_net $in_port]
  set net [odb::dbNet_create $block "scan_chain_${j}_in"]
  [$buffer findITerm Y] connect $net
  place_near_port $buffer $in_port

  set length 0.0
  set previous [center $buffer]
  set index 0
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $net
    set length [expr {$length + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
    set previous [list $x $y]
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${j}_$index"]
      $qn connect $net
    }
    incr index
  }

  set driver NULL
  foreach iterm [[port_net $out_port] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$out_port is not driven by a buffer"
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  set box [[$block findBTerm $out_port] getBBox]
  set length [expr {$length + (abs(([$box xMin] + [$box xMax]) / 2 - [lindex $previous 0]) \
    + abs([$box yMin] - [lindex $previous 1])) / double($dbu)}]
  lappend summary [list $j $in_port $out_port [llength $order] $length]
}

# unloaded ties
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

# chain report
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-12s %-12s %6s %10s" chain in out flops wire_um]
foreach line $summary {
  lassign $line j in_port out_port count length
  puts $report [format "%-6d %-12s %-12s %6d %10.1f" $j $in_port $out_port $count $length]
  puts [format "scan chain %d: %s to %s, %d flops, %.1f um" $j $in_port $out_port $count $length]
}
puts $report ""
if {[llength $left_off] == 0} {
  puts $report "left off: none"
} else {
  puts $report "left off: [llength $left_off]"
  foreach line $left_off {
    puts $report "  $line"
  }
}
puts $report ""
puts $report "order (chain, position from scan_in, flop)"
for {set j 0} {$j < $chain_count} {incr j} {
  set index 0
  foreach flop [lindex $chains $j] {
    puts $report "$j $index [[lindex $flop 0] getName]"
    incr index
  }
}
close $report
puts "scan stitch: $total flops in $chain_count chains, [llength $left_off] sequential cells left off, $removed ties removed"
