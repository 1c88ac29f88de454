set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads and drivers
set_load 4 [all_outputs]

# leave drivers out when writing timing views, because the view would count the clock driver into every arc
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# window beats, registered at the pins
set window_inputs [get_ports {win_valid win_kind[*] win_col[*] win_emit win_last win_data0[*] win_data1[*]}]
set_input_delay {*}$reference -max [expr {0.70 * $clock_period}] $window_inputs
set_input_delay {*}$reference -min 0 $window_inputs

# control from the spine
set control_inputs [get_ports {rst_n cfg_valid cfg_addr[*] cfg_data[*] seq_release seq_pass[*] scan_en scan_in[*]}]
set_input_delay {*}$reference -max [expr {0.50 * $clock_period}] $control_inputs
set_input_delay {*}$reference -min 0 $control_inputs

# results, exchange words and done
set result_outputs [get_ports {res_valid res_data0[*] res_data1[*] xch_valid xch_left0[*] xch_left1[*] xch_right0[*] xch_right1[*] sync_done}]
set_output_delay {*}$reference -max [expr {0.70 * $clock_period}] $result_outputs
set_output_delay {*}$reference -min 0 $result_outputs

# scan chains
set_output_delay {*}$reference -max [expr {0.50 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[*]}]
