# instance names in the netlist
set hier .
set test_clock u_test_clock
set spine_gate_clock [join [list $test_clock u_gate_spine u_icg/GCLK] $hier]
set pair_gate_clock {}
foreach pair {0 1 2 3} {
    lappend pair_gate_clock [join [list $test_clock u_gate_pair$pair u_icg/GCLK] $hier]
}
set scan_enable_register [join [list $test_clock scan_en_int*] $hier]
set scan_clock_gate [join [list $test_clock u_gate_scan_clk u_icg/GCLK] $hier]

# periods in ps
source [file join [file dirname [info script]] hxe_grade.tcl]
set shift_period [expr {6 * $core_period}]
set reg_period 5000.0

# primary clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
