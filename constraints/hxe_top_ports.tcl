set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank SRAM has only a typical view, so it takes twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# loads and drivers
set_load 10 [all_outputs]

# leave drivers out when writing timing views, because the view would count the clock driver into every arc
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# port reference
# The budgets count from the mean clock arrival at the spine's own registers,
# as sign-off reads the top with the tiles as blocks. A flat session also
# holds the tiles' registers, which would move the mean later, so there they
# are left out of the helper's measurement before the nearest register is
# chosen, the same way as at_mean_arrival chooses it.
proc spine_reference {clock} {
    if {![llength [get_cells -quiet u_tile0/*]]} {
        return [at_mean_arrival $clock]
    }
    set ranked {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set off {}
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set pins [dict filter $pins script {pin time} {expr {![string match u_tile* [get_full_name $pin]]}}]
            set mean [::clock_arrival::mean $pins]
            dict for {pin time} $pins {
                dict lappend off $pin [expr {abs($time - $mean)}]
            }
        }
        set ranked [lmap {pin gaps} $off {list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin}]
    } else {
        lassign [::clock_arrival::measure $clock] name pins
        set pins [dict filter $pins script {pin corners} {expr {![string match u_tile* [sta::get_full_name $pin]]}}]
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name]} {
                continue
            }
            set gap 0
            dict for {corner time} [dict get $rising $name] {
                set gap [expr {max($gap, abs($time - [dict get $means $corner]))}]
            }
            lappend ranked [list $gap [sta::get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} {
        error "spine_reference: no spine register of $clock has a clock arrival"
    }
    return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# camera input link
set core_reference [spine_reference core_clk]
set in_budget $link_in_delay
set_input_delay {*}$core_reference -max $in_budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_reference -max $in_budget [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# warp engine output link
set out_budget $link_out_delay
set_input_delay {*}$core_reference -max $out_budget [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]
set_output_delay {*}$core_reference -max $out_budget [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {out_valid out_data[*]}]

# register port
set reg_reference [spine_reference reg_clk]
set reg_budget [expr {0.50 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_reference -max $reg_budget $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max $reg_budget $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# resets
# the resets are asynchronous, so their delay here only anchors the bound that each mode sets on them
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# scan chains
# chains of the tiles and the spine follow the forwarded scan_clk in test modes, and the last chain shifts on reg_clk
set scan_chains [llength [get_ports scan_in*]]
set reg_chain [expr {$scan_chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
if {$scan_clock eq "scan_clk"} {
    set scan_reference [list -clock scan_clk]
} else {
    set scan_reference $core_reference
}
set scan_budget [expr {0.40 * $core_period}]
set_input_delay {*}$scan_reference -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$scan_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$scan_reference -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$scan_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$reg_reference -max $reg_budget [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_reference -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_reference -max $reg_budget [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_reference -min 0 [get_ports "scan_out\[$reg_chain\]"]
