proc fail {message} {
  puts "FAIL power $::label: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc readable {kind files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $kind $file"
    }
  }
  return $files
}

set label "?"

set level [setting POWER_LEVEL]
set corner [setting POWER_CORNER]
set label "$level $corner"
set modes [setting POWER_MODES]
set macro_cells [optional POWER_MACROS]
set physical_cells [setting POWER_PHYSICAL]

# inputs
# Every file is checked before the session reads any, so that a missing one
# is named and never skipped.
set cell_libraries [readable library [setting POWER_LIBS]]
set macro_libraries [readable library [optional POWER_MACRO_LIBS]]
set database [readable layout [setting POWER_DB]]
set spef [optional POWER_SPEF]
if {$spef ne ""} {
  readable parasitics $spef
} else {
  set rules [readable "extraction rules" [setting POWER_RCX_RULES]]
}
foreach mode $modes {
  readable constraints [setting POWER_SDC_$mode]
  readable activity [setting POWER_ACTIVITY_$mode]
}

set_thread_count [setting THREADS 1]
set results [open [setting POWER_OUT].tmp w]
puts $results "level $level"
puts $results "corner $corner"

# libraries and layout
foreach library $cell_libraries {
  read_liberty $library
  puts $results "library cells $library"
}
foreach library $macro_libraries {
  read_liberty $library
  puts $results "library macro $library"
}
read_db $database
puts $results "layout $database"

# modes
# Each mode reads its own constraints into a scene of its own on the same
# libraries. Port delays take no part in power, so the clock tree is not
# measured for them.
foreach mode $modes {
  read_sdc -mode $mode [setting POWER_SDC_$mode]
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [concat $cell_libraries $macro_libraries]
}

# parasitics
if {$spef ne ""} {
  read_spef $spef
  puts $results "parasitics given $spef"
} else {
  set extracted [file rootname [setting POWER_OUT]].spef
  extract_parasitics -ext_model_file $rules
  write_spef $extracted
  read_spef $extracted
  puts $results "parasitics extracted $rules $extracted"
}

# cell classes
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set area [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set classes [dict create macro {} physical {} RVT {} LVT {} SLVT {}]
set instances [sta::network_leaf_instances]
foreach instance $instances {
  set cell [get_property $instance ref_name]
  if {$cell in $macro_cells} {
    set class macro
  } elseif {$cell in $physical_cells} {
    set class physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
    set class [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    fail "cell $cell is neither a logic cell of a known Vt, a macro nor a physical cell"
  }
  # tap cells have no library cell, and draw no power
  if {[$instance liberty_cell] eq "NULL" && $class ne "physical"} {
    fail "[get_full_name $instance] ($cell) has no library cell"
  }
  dict lappend classes $class $instance
}

# activity
# Sign-off's activity files call the timer's inner setters, in transitions
# per second, which the layout tool lacks, so they are mapped onto
# set_power_activity here. The simulation's own files give a dict by net in
# transitions per ns.
set_cmd_units -time ns
set activity_rate 1
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9 * $::activity_rate}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9 * $::activity_rate}] -duty $duty
}

set leaf_pins {}
foreach instance $instances {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend leaf_pins $pin
    }
  }
}

foreach mode $modes {
  set_mode $mode
  set scene [sta::find_scene $mode]

  # Where a generated clock sits on a clock gate, the timer takes the gated
  # tree's activity from the gate's clock and enable and ignores the
  # simulated one, which put the top's shift trees at 1.5 times their rate.
  # These clocks are removed, and the core clock reaches the trees through
  # the gates as in function.
  set dropped [optional POWER_DROPPED_CLOCKS_$mode]
  foreach name $dropped {
    set clock [get_clocks -quiet $name]
    if {$clock eq "" || ![get_property $clock is_generated]} {
      fail "no generated clock $name in mode $mode"
    }
    delete_generated_clock $clock
  }

  # In capture the scaled clocks run RATE times faster, and so does every
  # annotated net. The free-running clocks keep their rate.
  set rate [setting POWER_RATE_$mode 1]
  set scaled [optional POWER_SCALED_CLOCKS_$mode]
  if {$rate != 1} {
    foreach name $scaled {
      set clock [get_clocks -quiet $name]
      if {$clock eq ""} {
        fail "no clock $name in mode $mode"
      }
      set period [get_property $clock period]
      set sources [get_property $clock sources]
      if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
      }
      create_clock -name $name -period [expr {$period / $rate}] $sources
    }
  }
  set_propagated_clock [all_clocks]

  # SCALE carries activity recorded at another clock to the mode's own. The
  # clocks stay as the constraints give them, so that their pins take the
  # grade's rate.
  set scale [setting POWER_SCALE_$mode 1]
  set activity_rate [expr {$rate * $scale}]

  set copy 0
  foreach activity_file [setting POWER_ACTIVITY_$mode] {
    unset_power_activity -pins $leaf_pins
    unset_power_activity -input_ports [all_inputs]
    unset -nocomplain ::activity
    source $activity_file
    if {[info exists ::activity]} {
      foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $::activity $name]} {
          continue
        }
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
          lassign [dict get $::activity $name] density duty
          set_power_activity -pins $pins -density [expr {$density * $activity_rate}] -duty $duty
        }
      }
    }
    puts $results "mode $mode copy $copy rate $rate scale $scale activity $activity_file constraints [setting POWER_SDC_$mode]"
    puts $results "clocks removed {$dropped} scaled {[expr {$rate != 1 ? $scaled : ""}]}"
    set periods {}
    foreach clock [all_clocks] {
      lappend periods [get_name $clock] [get_property $clock period]
    }
    puts $results "periods_ns $periods"

    # annotated pins
    # A pin of a clock takes the clock's own activity, and a pin held by the
    # mode's case analysis a constant, whatever the file gives.
    set origins [dict create user 0 clock 0 constant 0]
    foreach pin $leaf_pins {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
    puts $results "pins [llength $leaf_pins] origins $origins"

    with_output_to_variable groups {report_power -scene $mode -digits 6}
    puts $results "report_power"
    puts $results [string trimright $groups]
    puts $results "end report_power"

    foreach instance [dict get $classes macro] {
      puts $results "macro [get_full_name $instance] [get_property $instance ref_name] [sta::instance_power $instance $scene]"
    }

    # Vt classes
    if {$mode eq "func"} {
      foreach class {RVT LVT SLVT physical} {
        set count 0
        set class_area 0.0
        set power {0.0 0.0 0.0 0.0}
        foreach instance [dict get $classes $class] {
          incr count
          set class_area [expr {$class_area + [dict get $area [get_property $instance ref_name]]}]
          if {[$instance liberty_cell] ne "NULL"} {
            set power [lmap sum $power part [sta::instance_power $instance $scene] {expr {$sum + $part}}]
          }
        }
        puts $results "class $class cells $count area $class_area power $power"
      }
    }
    puts $results "end mode"
    incr copy
  }
}

close $results
file rename -force [setting POWER_OUT].tmp [setting POWER_OUT]
puts "power $label: [llength $modes] modes written to [setting POWER_OUT]"
