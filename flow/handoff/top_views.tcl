source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/final.odb

# The view SDC leaves out the driving cells, because the model would count
# the clock port's driver into every arc. Port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Views from sign-off's extraction are timed as sign-off times them. Views
# without it keep the router's own extraction and the timer's defaults.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  source $::env(TIMER_SETTINGS)
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
# shift and capture views carry the mode in their name
set view_name $::env(DESIGN)_$corner
if {[info exists ::env(VIEW_MODE)]} {
  set view_name $::env(DESIGN)_$::env(VIEW_MODE)_$corner
}
write_timing_model -library_name $view_name $view_dir/$view_name.lib

# outline and pins are the same at every corner and in every mode
if {$corner eq "ss" && ![info exists ::env(VIEW_MODE)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
