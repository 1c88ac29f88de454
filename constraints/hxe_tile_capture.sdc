source [file join [file dirname [info script]] hxe_grade.tcl]
set clock_period $core_period
create_clock -name clk -period $clock_period [get_ports clk]

source [file join [file dirname [info script]] hxe_tile_ports.tcl]

# scan enable
# the test clock control passes no clock pulse within 6 core cycles of a change of scan_en (an assertion in hxe_test_clock), so the enable has 6 cycles to reach every scan flop
set_multicycle_path 6 -setup -from [get_ports scan_en]
# hold stays on the launching edge
set_multicycle_path 5 -hold -from [get_ports scan_en]
