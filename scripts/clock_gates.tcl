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
  puts "FAIL clock gates $::label: $message"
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
set libraries [readable [setting LIB_FILES]]
set netlist [readable [setting NETLIST]]
set spef [readable [setting SPEF]]
set sdc_files [readable [setting SDC_FILE]]
set out_file [setting OUT_FILE]
set test_gates [setting TEST_GATES none]

sta::set_thread_count [setting THREADS 4]

# link and parasitics
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design
  read_spef $spef
} message]} {
  fail "cannot load the design: $message"
}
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

# sinks behind each gate
# The walk goes through buffers and inverters of the tree and stops at the
# next gate, so each register clock pin belongs to the gate nearest to it.
proc sinks_of {pin} {
  set sinks {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[get_property $load is_register_clock]} {
        lappend sinks $load
      } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}

set out [open $out_file.tmp w]
puts $out "# design $design, mode $mode, corner $corner"

set gated [dict create]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  fail "no clock gate in $netlist"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set kind [expr {[string match $test_gates $name] ? "test" : "functional"}]
  set sinks [sinks_of [get_pins $name/GCLK]]
  foreach sink $sinks {
    dict set gated [get_full_name $sink] [list $name $kind]
  }
  set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set setup NA
  set hold NA
  set paths [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1]
  if {[llength $paths] > 0} {
    set setup [get_property [lindex $paths 0] slack]
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $name/ENA] -group_path_count 1]
  if {[llength $paths] > 0} {
    set hold [get_property [lindex $paths 0] slack]
  }
  puts $out [join [list gate $name $kind [llength $sinks] $clock_arrival $setup $hold] \t]
}

# insertion delay at every register clock pin
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  set name [get_full_name $pin]
  if {[dict exists $gated $name]} {
    lassign [dict get $gated $name] gate kind
  } else {
    lassign {- none} gate kind
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $out [join [list sink $name $gate $kind [join $clocks ,] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]] \t]
}

close $out
file rename -force $out_file.tmp $out_file
puts "clock gates $label: written $out_file"
exit 0
