source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/final.odb

# The view SDC has no driving cells, because the clock port's driver would
# otherwise be counted into every arc of the model. The port delays follow
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Views from sign-off's extraction are timed as sign-off times them. Views
# without it keep the router's own extraction and the timer's defaults, so
# that the earlier releases' views are written as they were.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  source $::env(TIMER_SETTINGS)
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set corner $::env(VIEW_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(OUT_DIR)}]
write_timing_model -library_name $::env(DESIGN)_$corner $view_dir/$::env(DESIGN)_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
