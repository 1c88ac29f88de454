source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(OUT_DIR)/3_scan.odb
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform prices clock wires at 51 ohm/um, more than twice what the
# upper layers that carry the tree have.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins
# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them well ahead of their flops. Their clock pins are taken off the
# spine clock here and hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
lassign [split $::env(SPINE_CLOCK) /] gate_name gate_pin
set spine_root [[[$block findInst $gate_name] findITerm $gate_pin] getNet]

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# leaf nets of the spine tree
set leaves {}
set nets [list $spine_root]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    } elseif {[[$iterm getMTerm] getName] == "CLK" && [string match SDFH* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  error "no register leaves under $::env(SPINE_CLOCK)"
}

# SRAM leaves
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net above the nearest register leaf. Hung on a register leaf directly,
# its 50 fF of clock pins slowed that leaf by some 50 ps.
set sram_count 0
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set pins [lmap iterm $sram_pins {expr {[$iterm getInst] == $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [[$driver findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$sram_count"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s from %s, leaf %.1f um away" [$inst getName] [[[$best findITerm A] getNet] getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  incr sram_count
}
global_connect
detailed_placement

# The port delays count from the mean arrival at the registers, which is
# known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# forwarded scan clock
# The tree builder balances the scan_clk gate like a register, so scan_clk
# left its port 150 to 180 ps after the spine's mean clock arrival, which failed
# shift setup at the scan inputs and hold at the scan outputs. The gate's
# clock is taken instead from the net of the core_clk tree that brings the
# port nearest the mean arrival at the slow corner.
proc rise_arrival {object} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $object]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $object]"
  }
  return [expr {($early + $late) / 2}]
}
set scan_gate [$block findInst $::env(SCAN_CLOCK_GATE)]
set scan_gate_clock [$scan_gate findITerm CLK]
set scan_port [get_ports $::env(SCAN_CLOCK_PORT)]
set gate_pin [get_pins $::env(SCAN_CLOCK_GATE)/CLK]
# The functional constraints hold scan_clk low, so that case is lifted while
# it is measured.
set gate_output [get_pins $::env(SCAN_CLOCK_GATE)/GCLK]
unset_case_analysis $gate_output
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk ss]
set gate_to_port [expr {[rise_arrival $scan_port] - [rise_arrival $gate_pin]}]
set candidates {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    lappend nets [$output getNet]
    set miss [expr {abs([rise_arrival [get_pins [$inst getName]/Y]] + $gate_to_port - $mean)}]
    lappend candidates [list $miss [$output getNet]]
  }
}
puts [format "scan clock: port %.1f ps after the mean register arrival, from %s" \
  [expr {[rise_arrival $scan_port] - $mean}] [[$scan_gate_clock getNet] getName]]

# The estimate leaves out the wire to the gate, so the closest candidates
# are tried in place.
set best [$scan_gate_clock getNet]
set best_miss [expr {abs([rise_arrival $scan_port] - $mean)}]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
  set net [lindex $candidate 1]
  $scan_gate_clock disconnect
  $scan_gate_clock connect $net
  estimate_parasitics -placement
  set miss [expr {abs([rise_arrival $scan_port] - $mean)}]
  if {$miss < $best_miss} {
    set best_miss $miss
    set best $net
  }
}
$scan_gate_clock disconnect
$scan_gate_clock connect $best
estimate_parasitics -placement
puts [format "scan clock: port %.1f ps after the mean register arrival, from %s" \
  [expr {[rise_arrival $scan_port] - $mean}] [$best getName]]
set_case_analysis 0 $gate_output

report_clock_latency -include_internal_latency -digits 1
report_corners 4_1_tree

# timing repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_corners 4_cts
source $::env(FLOW_DIR)/top/checks.tcl

# shift mode hold
# In shift mode the chain ends are timed against the forwarded scan_clk, which
# the functional constraints never show. Their hold is repaired here, in a
# mode that replaces the functional one. Setup is left alone, because the
# repair there rebuffered functional nets that shift mode times at six
# cycles, and lost 560 ps of functional slack.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_2_shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
report_corners 4_shift

write_db $::env(OUT_DIR)/4_cts.odb
