proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL ir solve: $name is not set"
    exit 1
  }
  return $::env($name)
}

set_thread_count [setting THREADS]
read_db [setting IR_DB]
foreach lib [setting IR_LIBS] {
  read_liberty $lib
}
read_spef [setting IR_SPEF]
set ::clock_tree_built 1
read_sdc [setting IR_SDC]

# shift clocks on clock gates
# A generated clock on a gate's output makes the timer derive the gated
# tree's activity from the gate's clock and enable in place of the simulated
# one, so these clocks are deleted, as in the shift power.
foreach name [setting IR_DROPPED_CLOCKS] {
  set clock [get_clocks -quiet $name]
  if {$clock eq "" || ![get_property $clock is_generated]} {
    puts "FAIL ir solve: no generated clock $name"
    exit 1
  }
  delete_generated_clock $clock
}

# clocks of the simulated rate
# RATE scales the pulse rate of these clocks with the activity below. The
# others, such as the free-running core clock, keep their own.
set rate [setting IR_RATE]
if {$rate != 1} {
  foreach name [setting IR_SCALED_CLOCKS] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      puts "FAIL ir solve: no clock $name"
      exit 1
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

# sheet resistances
# The database holds the kit's sheet resistances up to M7 and none for M8
# and M9, which take M7's.
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $sheet
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts -nonewline "[$layer getName] [format %.3f [$layer getResistance]]  "
  }
}
puts ""

# power of the workload
# Either a table of instance powers, or activity densities in toggles per ns
# at the simulated clock, which RATE scales to another rate with the same data.
if {[info exists ::env(IR_POWER_TABLE)] && $::env(IR_POWER_TABLE) ne ""} {
  set table [open $::env(IR_POWER_TABLE)]
  gets $table header
  set count 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$total > 0} {
      set_pdnsim_inst_power -inst $name -power $total
      incr count
    }
  }
  close $table
  puts "ir solve: power of $count instances from $::env(IR_POWER_TABLE)"
} else {
  set_cmd_units -time ns
  source [setting IR_ACTIVITY]
  set annotated 0
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
      continue
    }
    lassign [dict get $activity $name] density duty
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density [expr {$density * $rate}] -duty $duty
      incr annotated [llength $pins]
    }
  }
  puts "ir solve: activity on $annotated pins"
  report_power
}

# blocks without a power model
foreach {master watts} [setting IR_MACRO_POWER] {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      incr found
    }
  }
  if {!$found} {
    puts "FAIL ir solve: no instance of $master"
    exit 1
  }
  puts "ir solve: $found instances of $master at $watts W"
}

set_pdnsim_net_voltage -net VDD -voltage [setting IR_VOLTS]
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file [setting IR_OUT]/$net.voltage.csv]
  if {[setting IR_SOURCES] ne ""} {
    lappend options -vsrc [setting IR_SOURCES]/$net.vsrc
  } else {
    lappend options -source_type FULL
  }
  analyze_power_grid {*}$options
}
