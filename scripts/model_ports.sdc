set constraints [file join [file dirname [info script]] .. constraints]

# clocks at the ports, as the level's modes give them
if {[llength [get_ports -quiet core_clk]]} {
    source [file join $constraints hxe_top_clocks.tcl]
    set core_clock core_clk
} else {
    source [file join $constraints hxe_grade.tcl]
    create_clock -name clk -period $core_period [get_ports clk]
    set core_clock clk
}

# mode pins, held as in function
set_case_analysis 0 [get_ports -quiet {test_mode scan_en}]
# the forwarded scan_clk gate exists in the flat netlist only
if {[info exists scan_clock_gate] && [llength [get_pins -quiet $scan_clock_gate]]} {
    set_case_analysis 0 [get_pins $scan_clock_gate]
}

# resets of the top, bounded as in function
# The model keeps exceptions that start at a port, so both sessions take them.
if {[llength [get_ports -quiet core_rst_n]]} {
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
    set_false_path -hold -from [get_ports reg_rst_n]
}

# port delays
# Every port counts from the edge at its clock port, with no reference
# register, so that both sessions time the arcs as the model states them.
set reg_ports [get_ports -quiet {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n reg_ack reg_rdata[*] reg_irq}]
set scan_chains [llength [get_ports -quiet scan_in*]]
if {[llength [get_ports -quiet reg_clk]] && $scan_chains} {
    set last_chain [expr {$scan_chains - 1}]
    lappend reg_ports {*}[get_ports "scan_in\[$last_chain\] scan_out\[$last_chain\]"]
}
set clock_ports [get_ports -quiet {core_clk reg_clk clk}]
set reg_names [lmap port $reg_ports {get_full_name $port}]
set clock_names [lmap port $clock_ports {get_full_name $port}]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_names} {
        continue
    }
    set clock [expr {$name in $reg_names ? "reg_clk" : $core_clock}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
