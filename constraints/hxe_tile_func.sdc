source [file join [file dirname [info script]] hxe_grade.tcl]
set clock_period $core_period
create_clock -name clk -period $clock_period [get_ports clk]

# mode pins
# the test clock control holds scan_en low whenever test_mode is low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hxe_tile_ports.tcl]
