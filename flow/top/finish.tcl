source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(OUT_DIR)/5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/report_corners.tcl

# layout checks
source $::env(FLOW_DIR)/top/checks.tcl
puts "antenna violations [check_antennas -report_file $::env(OUT_DIR)/reports/6_antenna.rpt]"
detailed_route -check_only -output_drc $::env(OUT_DIR)/reports/6_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_latency -include_internal_latency -digits 1
report_corners 6_final

# Shift mode replaces the functional one, so it is reported last.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_corners 6_shift
