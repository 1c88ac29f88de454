source $::env(FLOW_DIR)/common/platform.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

source $::env(FLOW_DIR)/common/design.tcl
