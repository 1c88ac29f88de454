# speed grade, in ps
# The 1.25 GHz grade's sign-off and layout steps set these variables, and
# without them the 1.188 GHz grade applies. The camera and output links keep
# their delays in ps at both grades, because their wires do not get faster
# with the core. At 1.188 GHz they are 45% and 40% of the period, as signed
# off since release 1.0.
proc grade_value {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set core_period [grade_value CORE_PERIOD_PS 841.75]
set link_in_delay [grade_value LINK_IN_PS [expr {0.45 * 841.75}]]
set link_out_delay [grade_value LINK_OUT_PS [expr {0.40 * 841.75}]]
