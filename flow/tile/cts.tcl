source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(OUT_DIR)/3_scan.odb
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/region_buffers.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform prices clock wires at 51 ohm/um, more than twice what the
# upper layers that carry the tree have.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)
join_region_groups
detailed_placement

# The port delays count from the mean arrival at the registers, which is
# known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_1_tree

# timing repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
report_corners 4_cts
source $::env(FLOW_DIR)/common/checks.tcl

write_db $::env(OUT_DIR)/4_cts.odb
