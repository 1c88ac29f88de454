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
  puts "FAIL timing gap $::label: $message"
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
set session [setting SESSION]
set mode [setting MODE]
set corner [setting CORNER]
set label "$session $design $mode $corner"
if {$session ni {top flat}} {
  fail "unknown session $session"
}
set checks [setting CHECKS "setup hold"]
set libraries [readable [setting LIB_FILES]]
set netlist [readable [setting NETLIST]]
set spef [readable [setting SPEF]]
set sdc_files [readable [setting SDC_FILE]]
set out_file [setting OUT_FILE]
set block_instances [setting BLOCK_INSTANCES]
if {$session eq "flat"} {
  set block_netlist [readable [setting BLOCK_NETLIST]]
  set block_spef [readable [setting BLOCK_SPEF]]
} else {
  set block_netlist {}
}

sta::set_thread_count [setting THREADS 4]

# link and parasitics
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach file [concat $block_netlist $netlist] {
    read_verilog $file
  }
  link_design $design
  read_spef $spef
  if {$session eq "flat"} {
    foreach instance $block_instances {
      read_spef -path $instance $block_spef
    }
  }
} message]} {
  fail "cannot load the design: $message"
}

# settings that make the timer read delays as sign-off does
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source [readable $::env(TIMER_SETTINGS)]
}

set ::clock_tree_built 1
if {[catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read constraints: $message"
}

set out [open $out_file.tmp w]
puts $out "# session $session, mode $mode, corner $corner"

proc pin_name {pin} {
  return [get_full_name $pin]
}

# worst path at every endpoint, with its start point
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30]
  foreach path_end $ends {
    set endpoint [pin_name [get_property $path_end endpoint]]
    set start [pin_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    puts $out [join [list end $check $endpoint $slack $start] \t]
  }
}

# paths through the block pins
# Inside the top alone a block input is an endpoint. The flat session has
# the block's registers behind it, so its worst path through the pin is taken.
if {$session eq "flat"} {
  foreach instance $block_instances {
    foreach pin [get_pins -quiet $instance/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [pin_name $pin]
      if {[get_property [get_nets -quiet -of_objects $pin] full_name] eq ""} {
        continue
      }
      foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set path_ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
          continue
        }
        set path_end [lindex $path_ends 0]
        puts $out [join [list through $check $name [get_property $path_end slack] \
          [pin_name [get_property $path_end endpoint]]] \t]
      }
    }
  }
}

# clock arrival at every register clock pin and block clock pin
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock] && !([get_property $pin is_hierarchical] == 0
        && [lsearch -exact $block_instances [get_name [get_cells -of_objects $pin]]] >= 0
        && [get_property $pin direction] eq "input" && [llength [get_property $pin clocks]])} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [join [list clock [pin_name $pin] $late $early] \t]
}

# full paths at the endpoints asked for
foreach endpoint [expr {[info exists ::env(REPORT_ENDPOINTS)] ? $::env(REPORT_ENDPOINTS) : ""}] {
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable report {report_checks -path_delay $side -to [get_pins $endpoint] \
      -fields {slew cap fanout input_pins} -digits 2}
    puts $out "# $check path to $endpoint"
    foreach line [split $report \n] {
      puts $out "# $line"
    }
  }
}

close $out
file rename -force $out_file.tmp $out_file
puts "timing gap $label: written $out_file"
exit 0
