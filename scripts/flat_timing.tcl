proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc fail {message} {
  puts "FAIL flat timing $::label: $message"
  exit 1
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  return $files
}

set label "?"

set design [setting DESIGN]
set mode [setting MODE]
set corner [setting CORNER]
set label "$design $mode $corner"
set checks [setting CHECKS "setup hold"]
foreach check $checks {
  if {$check ni {setup hold}} {
    fail "unknown check $check"
  }
}
set slack_limit [setting SLACK_LIMIT 0]
set libraries [readable [setting LIB_FILES]]
set netlist [readable [setting NETLIST]]
set spef [readable [setting SPEF]]
set sdc_files [readable [setting SDC_FILE]]
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : ""}]
if {[llength $block_instances]} {
  set block_netlist [readable [setting BLOCK_NETLIST]]
  set block_spef [readable [setting BLOCK_SPEF]]
} else {
  set block_netlist {}
}

sta::set_thread_count [setting THREADS 2]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach file [concat $block_netlist $netlist] {
    read_verilog $file
  }
  link_design $design
} message]} {
  fail "cannot link $design: $message"
}

# settings that make the timer read delays as sign-off's does
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source [readable $::env(TIMER_SETTINGS)]
}

# parasitics
# Each copy of the block takes the block's own extraction under its instance
# name, and the top's extraction joins them at the block pins.
if {[catch {
  read_spef $spef
  foreach instance $block_instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $design"
    }
    read_spef -path $instance $block_spef
  }
} message]} {
  fail "cannot read parasitics: $message"
}

# constraints
# The port delays count from the mean clock arrival, so the tree is declared
# built and the parasitics are in place before the constraints are read.
set ::clock_tree_built 1
if {[catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read constraints: $message"
}

with_output_to_variable units {report_units}
if {![regexp {time\s+1(\S+)} $units -> time_unit]} {
  fail "cannot read the time unit"
}

# Outputs that drive nothing, such as the unused sum of an adder, have no
# extraction and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S.*\S)\s*$} $line -> name]} {
    continue
  }
  set net ""
  set found 0
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      set found 1
      break
    }
    # a port's net has the port's name
    if {[llength [get_ports -quiet $pattern]] == 1} {
      set net [get_nets -quiet $pattern]
      set found 1
      break
    }
  }
  if {!$found} {
    fail "cannot find the unannotated driver $name"
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr unannotated
  }
}
puts "flat timing $label: [llength $block_instances] block instances, [llength [get_cells -hierarchical *]] cells,\
  $unannotated unannotated drivers with loads"

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set report [open $::env(REPORT_FILE) w]
  if {[info exists ::env(REPORT_HEADER)]} {
    puts $report [string trim $::env(REPORT_HEADER)]
    puts $report ""
  }
  puts $report "design $design, mode $mode, corner $corner, [llength $block_instances] block instances"
  puts $report "netlists: [concat $block_netlist $netlist]"
  puts $report "parasitics: $spef[expr {[llength $block_instances] ? " and $block_spef under each block instance" : ""}]"
  puts $report "constraints: $sdc_files"
  puts $report "time unit: $time_unit"
  puts $report "clocks:"
  set periods {}
  foreach clock [all_clocks] {
    lappend periods [list [get_name $clock] [get_property $clock period]]
  }
  foreach clock [lsort -index 0 $periods] {
    puts $report [format "  %-20s %10.2f" {*}$clock]
  }
  puts $report ""

  # worst and total slack of each path group
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      dict set worst [$path_end path_group] [get_property $path_end slack]
    }
    set total [dict create]
    set failing [dict create]
    foreach group [dict keys $worst] {
      dict set total $group 0.0
      dict set failing $group 0
    }
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      set group [$path_end path_group]
      dict set total $group [expr {[dict get $total $group] + [get_property $path_end slack]}]
      dict incr failing $group
    }
    puts $report [format "%s slack by path group" $check]
    puts $report [format "  %-28s %12s %12s %10s" "path group" "worst" "total" "failing"]
    dict for {group slack} $worst {
      puts $report [format "  %-28s %12.2f %12.2f %10d" $group $slack [dict get $total $group] [dict get $failing $group]]
    }
    puts $report [format "  %-28s %12.2f %12.2f" "all" [worst_slack -$side] [total_negative_slack -$side]]
    puts $report ""
  }

  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts $report "$check: worst paths of each path group"
    with_output_to_variable paths {report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 2}
    puts $report $paths
  }
  puts $report $annotation
  close $report
}

# slack per check
set failed 0
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e20} {
    fail "no $check path is timed"
  }
  set verdict [expr {$wns >= $slack_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s flat timing %s %s: WNS %.2f %s, TNS %.2f %s (limit %s %s)" \
    $verdict $label $check $wns $time_unit $tns $time_unit $slack_limit $time_unit]
}

if {$unannotated > 0} {
  puts "FAIL flat timing $label: $unannotated loaded drivers without parasitics"
  set failed 1
}

exit $failed
