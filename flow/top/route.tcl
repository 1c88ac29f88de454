source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(OUT_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/report_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# global route
global_route -verbose -congestion_report_file $::env(OUT_DIR)/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(FLOW_DIR)/top/port_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 5_2_repair

# fill
# Fill goes in ahead of detailed routing, so the router sees the decap
# cells' metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/reports/5_route_drc.rpt
write_db $::env(OUT_DIR)/5_route.odb

# The router's patches are lost in extraction, so the database is saved first.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners 5_route
