source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/3_place.odb
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# chains
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_connect

# port buffers and repair
buffer_ports
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
report_stage 3_scan
source $::env(FLOW_DIR)/common/checks.tcl

write_db $::env(OUT_DIR)/3_scan.odb
write_def $::env(OUT_DIR)/3_scan.def
write_verilog $::env(OUT_DIR)/3_scan.v
