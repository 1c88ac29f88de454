source [file join [file dirname [info script]] hxe_grade.tcl]
set clock_period [expr {6 * $core_period}]
create_clock -name clk -period $clock_period [get_ports clk]

# the tile's shift period is already six core cycles, the settling time that the scan enable is given, so scan_en needs no multicycle here
source [file join [file dirname [info script]] hxe_tile_ports.tcl]
