source $::env(FLOW_DIR)/top/setup.tcl

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl
write_verilog $::env(OUT_DIR)/2_scan.v

# macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "hxe_tile" && [regexp {^u_tile([0-9]+)$} [$inst getName] -> index]} {
    lappend tiles [list $index $inst]
  } elseif {$master == "fakeregfile_128x64" && [regexp {u_bank([0-9]+)\.} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set banks [lsort -integer -index 0 $banks]
if {[llength $tiles] != 8 || [llength $banks] != 16} {
  error "found [llength $tiles] tiles and [llength $banks] banks"
}
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [lindex $tiles 0 1]] tile_width tile_height
lassign [master_size [lindex $banks 0 1]] sram_width sram_height

# die
# Tiles 0 to 3 stand in the lower row and face up, tiles 4 to 7 above them.
# The spine between the rows is one SRAM high plus a channel on each side.
set margin $::env(CORE_MARGIN)
set gap $::env(TILE_GAP)
set middle_gap $::env(MIDDLE_GAP)
set channel $::env(SPINE_CHANNEL)
set row_height 0.27
set site_width 0.054
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set spine_height [snap [expr {$sram_height + 2 * $channel}] $row_height]
# Tiles stand on a 0.432 um step, a multiple of both the site width and the
# M5 track pitch (0.048 um), so that their M5 pins lie on the top's tracks.
# The router finds no access to pins off the tracks.
set tile_step 0.432
set tile_x {}
set x $margin
for {set column 0} {$column < 4} {incr column} {
  lappend tile_x $x
  set x [snap [expr {$x + $tile_width + ($column == 1 ? $middle_gap : $gap)}] $tile_step]
}
set die_width [expr {[lindex $tile_x 3] + $tile_width + $margin}]
set lower_y $margin
set spine_y [snap [expr {$lower_y + $tile_height}] $row_height]
set upper_y [expr {$spine_y + $spine_height}]
set die_height [snap [expr {$upper_y + $tile_height + $margin}] $row_height]
set die_width [snap $die_width $site_width]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um high at y %.3f" \
  $die_width $die_height $spine_height $spine_y]

# tiles
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tile_x $column]
  place_macro -macro_name [[lindex $tiles $column 1] getName] -location [list $x $lower_y] \
    -orientation MX -exact
  place_macro -macro_name [[lindex $tiles [expr {$column + 4}] 1] getName] -location [list $x $upper_y] \
    -orientation R0 -exact
}

# banks
# Tile t's slot holds its own two banks and those of tile t + 4. Both banks
# of a pair face west, so that each channel is lined by one pin edge. Facing
# pin edges across the channel left 2,400 to 7,600 violations after detailed
# routing, most at the SRAM pins.
set sram_channel $::env(SRAM_CHANNEL)
set sram_y [snap [expr {$spine_y + ($spine_height - $sram_height) / 2}] $row_height]
set pair_width [expr {2 * $sram_width + $sram_channel}]
# The router reached the SRAM pins cleanly only with the banks 0.042 um past
# a multiple of the M5 track pitch (0.048 um), where a track passes 0.018 um
# inside the pin edge. Banks elsewhere kept 100 to 250 violations each at
# their pins. A bank's x is therefore seven sites past a multiple of 0.432 um.
proc bank_x {value} {
  set phase 0.378
  return [format %.3f [expr {[snap [expr {$value - $phase}] 0.432] + $phase}]]
}
for {set column 0} {$column < 4} {incr column} {
  set slot_x [lindex $tile_x $column]
  foreach {first share} [list [expr {2 * $column}] 0.3 [expr {2 * $column + 8}] 0.7] {
    set left_x [bank_x [expr {$slot_x + $share * $tile_width - $pair_width / 2}]]
    set right_x [bank_x [expr {$left_x + $sram_width + $sram_channel}]]
    place_macro -macro_name [[lindex $banks $first 1] getName] -location [list $left_x $sram_y] \
      -orientation R0 -exact
    place_macro -macro_name [[lindex $banks [expr {$first + 1}] 1] getName] -location [list $right_x $sram_y] \
      -orientation R0 -exact
  }
}
foreach entry [concat $tiles $banks] {
  [lindex $entry 1] setPlacementStatus FIRM
}

# SRAM pin edges
# The SRAM pins are 0.024 um squares on M4 with the macro's own M4 supply
# 0.024 um inside them, so the router reaches each pin from the west. A strip
# in front of each pin edge is kept from the placer to leave it that room.
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set strip [expr {round($::env(SRAM_PIN_STRIP) * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# narrow gaps
# The gaps between the outer tiles of a row are kept from the placer. Logic
# that it put there sat between two walls of tile pins and overflowed the
# global routes at the spine's edge. The blockages are soft because the
# taps in the gaps must stay.
foreach {west east} {0 1 2 3 4 5 6 7} {
  set west_box [[lindex $tiles $west 1] getBBox]
  set east_box [[lindex $tiles $east 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}

# spine regions
# The input distribution sits at the west end, and the sequencers, registers
# and test clock control at the middle. A region is closed to other cells,
# so each is sized to its own logic. The output buffer has no region, because
# one large enough for it pushed the east banks' logic away from their SRAMs.
source $::env(FLOW_DIR)/common/regions.tcl
set density $::env(REGION_DENSITY)
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set spine_y1 [expr {$spine_y + $spine_height}]
sized_region input [module_cells {u_dist.*}] west $core_x0 $spine_y $spine_y1 $density
sized_region control [module_cells {u_seq.* u_seq_shadow.* u_lockstep_cmp.* u_regs.* u_test_clock.*}] \
  middle [expr {($core_x0 + $core_x1) / 2}] $spine_y $spine_y1 $density

# pins
# Inputs enter at the west end of the spine and outputs leave at its east end.
# The register port and the test pins come in through the middle gaps.
source $::env(FLOW_DIR)/common/pins.tcl
set along $::env(PIN_LAYER_ALONG)
set across $::env(PIN_LAYER_ACROSS)
set spine_top [expr {$spine_y + $spine_height}]
set inputs [concat [port_bits in_valid] [port_bits in_data*] [port_bits in_ready]]
set outputs [concat [port_bits out_valid] [port_bits out_data*] [port_bits out_ready]]
set register_port [concat [port_bits reg_clk] [port_bits reg_rst_n] [port_bits reg_*]]
set register_port [lsort -unique -dictionary $register_port]
set placed [concat $inputs $outputs $register_port]
set test {}
foreach port [port_bits *] {
  if {[lsearch -exact $placed $port] < 0} {
    lappend test $port
  }
}
set gap_x0 [expr {[lindex $tile_x 1] + $tile_width}]
set gap_x1 [lindex $tile_x 2]
place_edge_pins $inputs $spine_y $spine_top west $along
place_edge_pins $outputs $spine_y $spine_top east $along
place_edge_pins $register_port $gap_x0 $gap_x1 north $across
# The 105 test pins need 10.08 um of the middle gap at two M5 tracks each,
# more than the 10 um channel limit allows, so they go on M3.
place_edge_pins $test $gap_x0 $gap_x1 south $::env(PIN_LAYER_TEST)

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0.54 -halo_width_y 0.54

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
