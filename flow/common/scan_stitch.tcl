set block [ord::get_db_block]
set db [ord::get_db]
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

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a new cell over its port, inside the core, for the legalizer.
proc place_near_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [port_center $port] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setPlacementStatus PLACED
}

proc distance {from to} {
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) \
    / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# chain ports
# Chains below the first one are wired in the RTL. With a register clock
# named, the last port pair belongs to that clock's chain, and the rest are
# cut by location.
set port_count 0
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
    set port_count [expr {max($port_count, $index + 1)}]
  }
}
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set spine_clock [optional SCAN_SPINE_CLOCK]
set register_clock [optional SCAN_REGISTER_CLOCK]
set register_chain [expr {$register_clock == "" ? $port_count : $port_count - 1}]
set spine_chain_count [expr {$register_chain - $first_chain}]
if {$spine_chain_count < 1} {
  error "$port_count scan ports leave no chain by location after chain $first_chain"
}

# free the scan ties
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm L] getNet] setDoNotTouch 0
  }
}

# scan flops by clock
# With no clock named, every scan flop is chained by location.
set spine_flops {}
set register_flops {}
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  if {$spine_clock == "" && $register_clock == ""} {
    lappend spine_flops [concat [list $inst] [center $inst]]
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set net_name [$net getName]
  if {![dict exists $clock_of_net $net_name]} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }

    # functional clock gates
    # A flop behind a gate shifts on the clock that the gate passes on.
    while {$source != $spine_clock && $source != $register_clock
           && [regexp {^(.*)/GCLK$} $source -> gate_name]
           && [string match ICG* [[[$block findInst $gate_name] getMaster] getName]]} {
      set gate_net [[[$block findInst $gate_name] findITerm CLK] getNet]
      set source ""
      foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$gate_net getBTerms] {
        set source [$bterm getName]
      }
    }
    dict set clock_of_net $net_name $source
  }
  set source [dict get $clock_of_net $net_name]
  if {$source == $spine_clock} {
    lappend spine_flops [concat [list $inst] [center $inst]]
  } elseif {$source == $register_clock} {
    lappend register_flops [concat [list $inst] [center $inst]]
  } else {
    error "scan flop [$inst getName] is clocked from $source"
  }
}

# cells left off
set left_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || ![$master isSequential]} {
    continue
  }
  set reason "no scan input"
  if {[string match [optional SCAN_RESET_SYNC] [$inst getName]]} {
    set reason "reset synchronizer"
  } elseif {[string match [optional SCAN_TEST_CLOCK] [$inst getName]]} {
    set reason "test clock control"
  } elseif {[$inst findITerm SETN] != "NULL" || [$inst findITerm RESETN] != "NULL"} {
    set reason "port reset gating with asynchronous clear"
  }
  lappend left_off "[$inst getName] ([$master getName], $reason)"
}

# Orders one strip of flops. The strip is climbed in its west half and
# descended in its east half, so both ends lie on its south side. Bands of
# four rows are crossed in alternate directions.
proc snake {flops} {
  set band [expr {4 * 0.27 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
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
  return $order
}

# chains by location in strips from west to east, then the register chain
set spine_flops [lsort -integer -index 1 $spine_flops]
set total [llength $spine_flops]
set chains [dict create]
for {set j 0} {$j < $spine_chain_count} {incr j} {
  set strip [lrange $spine_flops [expr {$j * $total / $spine_chain_count}] \
    [expr {($j + 1) * $total / $spine_chain_count - 1}]]
  dict set chains [expr {$first_chain + $j}] [snake $strip]
}
if {$register_clock != ""} {
  dict set chains $register_chain [snake $register_flops]
}

# synchronizer stages
# A synchronizer's first stage is moved to shift straight into its second
# stage, so that it drives nothing else and never ends a chain.
set first_stage_pattern [optional SCAN_SYNC_FIRST]
set moved 0
dict for {chain order} $chains {
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if {$first_stage_pattern == "" || ![string match $first_stage_pattern $name]} {
      continue
    }
    set second_name [string map {stage1 stage2} $name]
    set found 0
    dict for {other other_order} $chains {
      set filtered {}
      foreach item $other_order {
        if {[lindex $item 0] != [lindex $flop 0]} {
          lappend filtered $item
        }
      }
      set at -1
      for {set k 0} {$k < [llength $filtered]} {incr k} {
        if {[[lindex $filtered $k 0] getName] == $second_name} {
          set at $k
        }
      }
      if {$at >= 0} {
        dict set chains $other [linsert $filtered $at $flop]
        if {$other != $chain} {
          set without {}
          foreach item [dict get $chains $chain] {
            if {[lindex $item 0] != [lindex $flop 0]} {
              lappend without $item
            }
          }
          dict set chains $chain $without
        }
        set found 1
        incr moved
        break
      }
    }
    if {!$found} {
      error "no second stage $second_name for $name"
    }
  }
}

dict for {chain order} $chains {
  if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan chain $chain has [llength $order] flops, more than $::env(SCAN_CHAIN_LIMIT)"
  }
  if {$first_stage_pattern != "" && [string match $first_stage_pattern [[lindex $order end 0] getName]]} {
    error "scan chain $chain ends on a synchronizer's first stage"
  }
}

# stitch
# Each chain gets an input buffer at scan_in, and the output buffer that the
# RTL's tie drove at scan_out now hangs on the last flop. QN feeds the next
# SI, so every chain inverts.
# The wire estimate runs from port centre to port centre, or with
# SCAN_WIRE_FROM=buffer from the input buffer to the lower edge of the output
# port, which suits ports on the south edge alone.
set wire_from [optional SCAN_WIRE_FROM]
set summary {}
dict for {chain order} $chains {
  set in_port "$::env(SCAN_IN_PORT)\[$chain\]"
  set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"

  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [port_net $in_port]
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $net
  place_near_port $buffer $in_port

  set length 0.0
  if {$wire_from == "buffer"} {
    set previous [center $buffer]
  } else {
    set previous [port_center $in_port]
  }
  set index 0
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $net
    set length [expr {$length + [distance $previous [list $x $y]]}]
    set previous [list $x $y]
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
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
  set end [port_center $out_port]
  if {$wire_from == "buffer"} {
    lset end 1 [[[$block findBTerm $out_port] getBBox] yMin]
  }
  set length [expr {$length + [distance $previous $end]}]
  lappend summary [list $chain $in_port $out_port [llength $order] $length [[lindex $order end 0] getName]]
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
# The clock column comes with a register chain, and the last flop with
# synchronizer stages.
set by_clock [expr {$register_clock != ""}]
set with_last [expr {$first_stage_pattern != ""}]
set header_format "%-6s %-12s %-12s[expr {$by_clock ? { %-8s} : {}}] %6s %10s[expr {$with_last ? {  %s} : {}}]"
set line_format "%-6d %-12s %-12s[expr {$by_clock ? { %-8s} : {}}] %6d %10.1f[expr {$with_last ? {  %s} : {}}]"
set report [open $::env(SCAN_REPORT) w]
puts $report [format $header_format {*}[concat {chain in out} [expr {$by_clock ? {clock} : {}}] \
  {flops wire_um} [expr {$with_last ? {last} : {}}]]]
foreach line $summary {
  lassign $line chain in_port out_port count length last
  set clock [expr {$chain == $register_chain ? "register" : "spine"}]
  set fields [concat [list $chain $in_port $out_port] [expr {$by_clock ? [list $clock] : {}}] \
    [list $count $length] [expr {$with_last ? [list $last] : {}}]]
  puts $report [format $line_format {*}$fields]
  puts [format "scan chain %d: %s to %s,[expr {$by_clock ? " $clock clock," : ""}] %d flops, %.1f um" \
    $chain $in_port $out_port $count $length]
}
puts $report ""
if {[llength $left_off] == 0} {
  puts $report "left off: none"
} else {
  puts $report "left off: [llength $left_off]"
  foreach line [lsort $left_off] {
    puts $report "  $line"
  }
}
puts $report ""
puts $report "order (chain, position from scan_in, flop)"
dict for {chain order} $chains {
  set index 0
  foreach flop $order {
    puts $report "$chain $index [[lindex $flop 0] getName]"
    incr index
  }
}
close $report
if {$by_clock} {
  puts "scan stitch: $total spine and [llength $register_flops] register flops in [dict size $chains] chains,\
    $moved synchronizer stages moved, [llength $left_off] sequential cells left off, $removed ties removed"
} else {
  puts "scan stitch: $total flops in [dict size $chains] chains, [llength $left_off] sequential cells left off,\
    $removed ties removed"
}
