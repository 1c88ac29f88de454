# layout and parasitics
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# shift clocks on clock gates
# A generated clock on a gate's output makes the timer derive the gated tree's
# activity from the gate's clock and enable (1.5 times the simulated rate at
# the top) in place of the simulated one, so these clocks are deleted. The
# core clock still reaches the trees through the gates.
foreach name $::env(POWER_DROPPED_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {$clock eq "" || ![get_property $clock is_generated]} {
        puts "FAIL shift power: no generated clock $name"
        exit 1
    }
    delete_generated_clock $clock
}
set_propagated_clock [all_clocks]

# the activity files give transitions per ns
set_cmd_units -time ns

# one report for each instance of the block in the simulation
foreach scope $::env(POWER_SCOPES) activity_file $::env(POWER_ACTIVITY) {
    source $activity_file
    set pins 0
    set annotated 0
    set given {}
    foreach net [get_nets *] {
        set net_pins [get_pins -quiet -of_objects $net]
        incr pins [llength $net_pins]
        set name [string map {\\ {}} [get_full_name $net]]
        if {[llength $net_pins] == 0 || ![dict exists $activity $name]} {
            continue
        }
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $net_pins -density $density -duty $duty
        incr annotated [llength $net_pins]
        lappend given $net_pins $density
    }

    # annotated pins whose density the timer replaces
    # The activity property is in transitions per second whatever the
    # command units. Clock pins take their clock's rate, which is within 1%
    # of the simulated one for every clock that runs as simulated.
    set overridden 0
    foreach {net_pins density} $given {
        foreach pin $net_pins {
            set timer [expr {1e-9 * [lindex [get_property $pin activity] 0]}]
            if {abs($timer - $density) > 0.01 * max($density, 1e-3)} {
                incr overridden
            }
        }
    }

    puts "SCOPE $scope"
    puts "ANNOTATED $annotated $pins"
    puts "OVERRIDDEN $overridden"
    report_power -digits 4
}
