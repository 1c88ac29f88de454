name,figure,value
hxe_tile,bench_phase_cycles,136
hxe_tile,bench_stream_end_ns,34083.7
hxe_tile,bench_stream_start_ns,1601.9
hxe_tile,cell_area_um2,2381.69
hxe_tile,core_area_um2,3609.83
hxe_tile,die_area_um2,3877.99
hxe_tile,excepted_endpoints,4990
hxe_tile,exceptions,3
hxe_tile,hold_slack_ns,0.00833
hxe_tile,multicycles,11
hxe_tile,period_ns,0.84175
hxe_tile,power_mw,6.82867
hxe_tile,setup_slack_ns,0.023709
hxe_tile,synth_cells,14415
hxe_tile,timed_endpoints,20461
hxe_tile,wire_length_um,71443.5
hxe_top,bench_phase_cycles,136
hxe_top,bench_stream_end_ns,34083.7
hxe_top,bench_stream_start_ns,1601.9
hxe_top,cell_area_um2,8909.28
hxe_top,core_area_um2,48988.6
hxe_top,die_area_um2,51027.3
hxe_top,excepted_endpoints,74098
hxe_top,exceptions,38
hxe_top,hold_slack_ns,0.010108
hxe_top,max_delays_ns,6.51515
hxe_top,multicycles,11
hxe_top,period_ns,0.84175
hxe_top,power_mw,132.785
hxe_top,setup_slack_ns,0.02915
hxe_top,synth_cells,37953
hxe_top,timed_endpoints,116666
hxe_top,wire_length_um,448800
