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

# the activity files give transitions per ns
set_cmd_units -time ns

# one report for each instance of the block in the simulation
foreach scope $::env(POWER_SCOPES) activity_file $::env(POWER_ACTIVITY) {
    source $activity_file
    set pins 0
    set annotated 0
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
    }
    puts "SCOPE $scope"
    puts "ANNOTATED $annotated $pins"
    report_power
}
