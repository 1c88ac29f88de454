source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT_DIR)/3_place.odb

# The view SDC has no driving cells, because the clock port's driver would
# otherwise be counted into every arc of the model.
read_sdc $::env(VIEW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUT_DIR)/$::env(DESIGN)_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef
}
