source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# worst slack at any pin of each cell
set table [open $::env(SLACK_FILE).tmp w]
puts $table "instance\tsetup_ps\thold_ps"
foreach cell [get_cells *] {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  puts $table "[get_full_name $cell]\t$setup\t$hold"
}
close $table
file rename -force $::env(SLACK_FILE).tmp $::env(SLACK_FILE)

# one path comes back for each path group
set slacks [lmap path [find_timing_paths -path_delay max] {get_property $path slack}]
set setup [tcl::mathfunc::min {*}$slacks]
puts "power_slack: setup [format %.1f $setup]"
foreach corner {ss ff} {
  set slacks [lmap path [find_timing_paths -path_delay min -corner $corner] {get_property $path slack}]
  puts "power_slack: hold $corner [format %.1f [tcl::mathfunc::min {*}$slacks]]"
}
