source $::env(FLOW_DIR)/tile/setup.tcl

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl
write_verilog $::env(OUT_DIR)/2_scan.v

# die
# The core is sized from the netlist after the scan swap, so the taps come on
# top of the target utilization. The aspect ratio holds for the die.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core_area [expr {$cell_area / $utilization}]
set linear [expr {2 * $margin * ($aspect - 1)}]
set core_height [expr {(sqrt($linear * $linear + 4 * $aspect * $core_area) - $linear) / (2 * $aspect)}]
set site_width 0.054
set row_height 0.27
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# A release laid out anew keeps the outline that the chip already holds.
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) != ""} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}
puts [format "floorplan: cells %.1f um2, core %d rows x %d sites (%.3f x %.3f um)" \
  $cell_area $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins
source $::env(FLOW_DIR)/common/pins.tcl
set die [ord::get_die_area]
set x0 [lindex $die 0]
set width [expr {[lindex $die 2] - $x0}]
set layer $::env(PIN_LAYER)
set exchange_west [concat [port_bits xch_left0*] [port_bits xch_right0*]]
set exchange_east [concat [port_bits xch_left1*] [port_bits xch_right1*]]
set lane0 [concat [port_bits win_data0*] [port_bits res_data0*]]
set lane1 [concat [port_bits win_data1*] [port_bits res_data1*]]
set placed [concat $exchange_west $exchange_east $lane0 $lane1]
set middle {}
foreach port [port_bits *] {
  if {[lsearch -exact $placed $port] < 0} {
    lappend middle $port
  }
}
set edges {0.0 0.10 0.42 0.58 0.90 1.0}
set groups [list $exchange_west $lane0 $middle $lane1 $exchange_east]
for {set i 0} {$i < 5} {incr i} {
  place_edge_pins [lindex $groups $i] \
    [expr {$x0 + [lindex $edges $i] * $width}] \
    [expr {$x0 + [lindex $edges [expr {$i + 1}]] * $width}] south $layer
}

# coefficient store
# The coefficient registers and their read logic are held in a band along the
# north edge, away from the pins and in reach of both lanes.
source $::env(FLOW_DIR)/common/regions.tcl
set core [[ord::get_db_block] getCoreArea]
sized_region coef_store [module_cells $::env(COEF_INSTANCES)] north \
  [expr {[$core yMax] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] $::env(COEF_DENSITY)

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
