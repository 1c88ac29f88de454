source $::env(FLOW_DIR)/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/design.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# worst path to every endpoint under the limit, with the cells along it
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_LIMIT_PS)]
if {[llength $paths] == 0} {
  error "setup paths: no endpoint under $::env(SLACK_LIMIT_PS) ps"
}
set channel [open $::env(PATHS_FILE) w]
puts $channel "endpoint\tslack_ps\tcells"
foreach path $paths {
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  puts $channel [join [list [get_full_name [$path pin]] [sta::format_time [$path slack] 2] [join $cells " "]] \t]
}
close $channel
puts "setup paths: [llength $paths] endpoints under $::env(SLACK_LIMIT_PS) ps, worst [sta::format_time [sta::worst_slack_cmd max] 1] ps"
