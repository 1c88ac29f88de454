set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner a session
# With several corners loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VERIFY_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set label "$::env(VERIFY_MODE) $::env(VERIFY_CORNER)"
set checks [expr {$::env(VERIFY_CORNER) eq "ss" ? {setup hold} : {hold}}]

# worst slack of each check, over every path group
set worst {}
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set slacks [lmap path [find_timing_paths -path_delay $side] {get_property $path slack}]
  dict set worst $check [tcl::mathfunc::min {*}$slacks]
  puts "power_verify: $label $check [format %.1f [dict get $worst $check]]"
}

# changed cells on the paths under the limit
# The limit of each check is its floor, or the worst slack of the start
# where that lies lower.
if {$::env(VERIFY_CHANGES) eq ""} {
  exit 0
}
set changed {}
set channel [open $::env(VERIFY_CHANGES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name from to action
  if {$action in {swap resize}} {
    dict set changed $name 1
  }
}
close $channel

set keep [open $::env(VERIFY_KEEP).tmp w]
set paths 0
set kept {}
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set limit [dict get $::env(VERIFY_LIMITS) $check]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    incr paths
    foreach point [get_property $path points] {
      set name [string map {[ \\[ ] \\]} [get_full_name [get_property [get_property $point pin] instance]]]
      if {[dict exists $changed $name] && ![dict exists $kept $name]} {
        dict set kept $name 1
        puts $keep "$name\t$label $check, [format %.1f [get_property $path slack]] ps against $limit"
      }
    }
  }
}
close $keep
file rename -force $::env(VERIFY_KEEP).tmp $::env(VERIFY_KEEP)
puts "power_verify: $label $paths paths under the limit, [dict size $kept] changed cells on them"
