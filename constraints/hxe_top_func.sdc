source [file join [file dirname [info script]] hxe_top_clocks.tcl]

# mode pins
# test_mode is low in operation, which selects the reset synchronizers and keeps the shift divider stopped
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation, so the scan enable inside stays low and every gate passes core_clk
set_case_analysis 0 [get_ports scan_en]
# the scan_clk gate enable is cleared while test_mode is low, so the forwarded scan_clk stays low and needs no output delay
set_case_analysis 0 [get_pins $scan_clock_gate]

set scan_clock core_clk
source [file join [file dirname [info script]] hxe_top_ports.tcl]

# resets
# core_rst_n is asserted asynchronously into its synchronizer and into the in_ready and out_valid gating, so it is bounded to one core period from the pin
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# its release is timed by the synchronizer, so the pin has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asserted asynchronously into the register port and clears reg_ack directly, so it is bounded to one reg_clk period, half of which the port's output budget takes
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# its release is timed by the synchronizer, so the pin has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
set crossing_bound [expr {0.8 * $core_period}]
# the request and acknowledge pass two-flop synchronizers, and address, write data and read data are held while the synchronized request or acknowledge is up, so each path only needs to settle within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the held data is stable at the sampling edge, so there is no hold check across the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# read data and acknowledge go back the same way, into reg_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the read data is held while the acknowledge is synchronized, so there is no hold check back either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# scan enable
# the test clock control passes no gate pulse within 6 core cycles of a change of its scan enable (an assertion in hxe_test_clock), and with test_mode low the enable never changes
set_multicycle_path 6 -setup -start -from [get_cells $scan_enable_register]
# hold stays on the launching edge
set_multicycle_path 5 -hold -start -from [get_cells $scan_enable_register]
