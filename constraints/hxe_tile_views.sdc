source [file join [file dirname [info script]] hxe_grade.tcl]
set clock_period $core_period
create_clock -name clk -period $clock_period [get_ports clk]

source [file join [file dirname [info script]] hxe_tile_ports.tcl]

# scan enable
# scan_en is not held by case analysis, because a held pin loses every arc in the written view, and the top reads these views in shift and capture too
# nor does it take a multicycle here, since the top sets its own from the scan enable register of the test clock control
