source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/report.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
report_stage 3_1_global

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
report_stage 3_place
source $::env(FLOW_DIR)/common/checks.tcl

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
