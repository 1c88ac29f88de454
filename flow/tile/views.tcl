source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/final.odb

# The view SDC has no driving cells, because the clock port's driver would
# otherwise be counted into every arc of the model. The port delays follow
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUT_DIR)/$::env(DESIGN)_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef
}
