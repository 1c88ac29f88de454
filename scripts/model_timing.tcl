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
  puts "FAIL model timing $::label: $message"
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
set label "$design [setting SIDE]"
set libraries [readable [setting LIB_FILES]]
set netlists [readable [setting NETLIST]]
set sdc_files [readable [setting SDC_FILE]]
set out_file [setting OUT_FILE]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : ""}]
if {[llength $block_instances]} {
  set netlists [concat [readable [setting BLOCK_NETLIST]] $netlists]
  set block_spef [readable [setting BLOCK_SPEF]]
}
readable $spef

sta::set_thread_count [setting THREADS 2]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
} message]} {
  fail "cannot link $design: $message"
}

# settings that make the timer read delays as sign-off's does
source [readable [setting TIMER_SETTINGS]]

# parasitics
# The model session has none, since the model's arcs end at its pins.
if {[catch {
  foreach file $spef {
    read_spef $file
  }
  foreach instance $block_instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $design"
    }
    read_spef -path $instance $block_spef
  }
} message]} {
  fail "cannot read parasitics: $message"
}

if {[catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read constraints: $message"
}

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
  fail "the time unit is not 1ps"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# figures per port
# Inputs give their setup and hold slack, outputs their latest and earliest
# arrival, for each edge at the port.
proc figure {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.3f $value]
}

set out [open $out_file.tmp w]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach name $ports {
  set port [get_ports $name]
  puts $out "port $name"
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set checks {setup slack_max hold slack_min}
  } else {
    set checks {max arrival_max min arrival_min}
  }
  foreach {check property} $checks {
    foreach edge {rise fall} {
      puts $out "$name $check $edge [figure $port ${property}_$edge]"
    }
  }
}
puts $out end
close $out
file rename -force $out_file.tmp $out_file
puts "model timing $label: [llength $ports] ports, [llength [get_cells -hierarchical *]] cells"
