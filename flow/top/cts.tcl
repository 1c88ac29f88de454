source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(OUT_DIR)/3_scan.odb
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/top/report_corners.tcl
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
# In shift mode the chain ends are timed against the forwarded scan_clk. Its
# gate is balanced with the spine's registers, so the clock reaches its pin
# some 200 ps after them, which the functional constraints never show. These
# ends are held here, in a mode that replaces the functional one.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
report_corners 4_shift

write_db $::env(OUT_DIR)/4_cts.odb
