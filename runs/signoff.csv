name,figure,value
hxe_tile-1.0,bench_phase_cycles,136
hxe_tile-1.0,bench_stream_end_ns,34083.7
hxe_tile-1.0,bench_stream_start_ns,1601.9
hxe_tile-1.0,cell_area_um2,2381.69
hxe_tile-1.0,core_area_um2,3609.83
hxe_tile-1.0,die_area_um2,3877.99
hxe_tile-1.0,excepted_endpoints,4990
hxe_tile-1.0,exceptions,3
hxe_tile-1.0,hold_slack_ns,0.00833
hxe_tile-1.0,multicycles,11
hxe_tile-1.0,period_ns,0.84175
hxe_tile-1.0,power_mw,6.82867
hxe_tile-1.0,setup_slack_ns,0.023709
hxe_tile-1.0,synth_cells,14415
hxe_tile-1.0,timed_endpoints,20461
hxe_tile-1.0,wire_length_um,71443.5
hxe_tile-1.1,bench_phase_cycles,136
hxe_tile-1.1,bench_stream_end_ns,34083.7
hxe_tile-1.1,bench_stream_start_ns,1601.9
hxe_tile-1.1,cell_area_um2,2381.69
hxe_tile-1.1,core_area_um2,3609.83
hxe_tile-1.1,die_area_um2,3877.99
hxe_tile-1.1,excepted_endpoints,4990
hxe_tile-1.1,exceptions,3
hxe_tile-1.1,hold_slack_ns,0.00833
hxe_tile-1.1,multicycles,11
hxe_tile-1.1,period_ns,0.84175
hxe_tile-1.1,power_mw,6.82867
hxe_tile-1.1,setup_slack_ns,0.023709
hxe_tile-1.1,synth_cells,14415
hxe_tile-1.1,timed_endpoints,20461
hxe_tile-1.1,wire_length_um,71443.5
hxe_tile-1.2,bench_phase_cycles,136
hxe_tile-1.2,bench_stream_end_ns,34083.7
hxe_tile-1.2,bench_stream_start_ns,1601.9
hxe_tile-1.2,cell_area_um2,2381.69
hxe_tile-1.2,core_area_um2,3609.83
hxe_tile-1.2,die_area_um2,3877.99
hxe_tile-1.2,excepted_endpoints,4990
hxe_tile-1.2,exceptions,3
hxe_tile-1.2,hold_slack_ns,0.00833
hxe_tile-1.2,multicycles,11
hxe_tile-1.2,period_ns,0.84175
hxe_tile-1.2,power_mw,6.82867
hxe_tile-1.2,setup_slack_ns,0.023709
hxe_tile-1.2,synth_cells,14415
hxe_tile-1.2,timed_endpoints,20461
hxe_tile-1.2,wire_length_um,71443.5
hxe_tile-1.3,bench_phase_cycles,136
hxe_tile-1.3,bench_stream_end_ns,34083.7
hxe_tile-1.3,bench_stream_start_ns,1601.9
hxe_tile-1.3,cell_area_um2,2381.69
hxe_tile-1.3,core_area_um2,3609.83
hxe_tile-1.3,die_area_um2,3877.99
hxe_tile-1.3,excepted_endpoints,4990
hxe_tile-1.3,exceptions,3
hxe_tile-1.3,hold_slack_ns,0.00833
hxe_tile-1.3,multicycles,11
hxe_tile-1.3,period_ns,0.84175
hxe_tile-1.3,power_mw,6.82867
hxe_tile-1.3,setup_slack_ns,0.023709
hxe_tile-1.3,synth_cells,14415
hxe_tile-1.3,timed_endpoints,20461
hxe_tile-1.3,wire_length_um,71443.5
hxe_top-1.0,bench_phase_cycles,136
hxe_top-1.0,bench_stream_end_ns,34083.7
hxe_top-1.0,bench_stream_start_ns,1601.9
hxe_top-1.0,cell_area_um2,8909.28
hxe_top-1.0,core_area_um2,48988.6
hxe_top-1.0,die_area_um2,51027.3
hxe_top-1.0,excepted_endpoints,74098
hxe_top-1.0,exceptions,38
hxe_top-1.0,hold_slack_ns,0.010108
hxe_top-1.0,max_delays_ns,6.51515
hxe_top-1.0,multicycles,11
hxe_top-1.0,period_ns,0.84175
hxe_top-1.0,power_mw,132.785
hxe_top-1.0,setup_slack_ns,0.02915
hxe_top-1.0,synth_cells,34397
hxe_top-1.0,timed_endpoints,116666
hxe_top-1.0,wire_length_um,448800
hxe_top-1.1,bench_phase_cycles,136
hxe_top-1.1,bench_stream_end_ns,34083.7
hxe_top-1.1,bench_stream_start_ns,1601.9
hxe_top-1.1,cell_area_um2,8909.28
hxe_top-1.1,core_area_um2,48988.6
hxe_top-1.1,die_area_um2,51027.3
hxe_top-1.1,excepted_endpoints,74098
hxe_top-1.1,exceptions,38
hxe_top-1.1,hold_slack_ns,0.010108
hxe_top-1.1,max_delays_ns,6.51515
hxe_top-1.1,multicycles,11
hxe_top-1.1,period_ns,0.84175
hxe_top-1.1,power_mw,132.785
hxe_top-1.1,setup_slack_ns,0.02915
hxe_top-1.1,synth_cells,34397
hxe_top-1.1,timed_endpoints,116666
hxe_top-1.1,wire_length_um,448800
hxe_top-1.2,bench_phase_cycles,136
hxe_top-1.2,bench_stream_end_ns,34083.7
hxe_top-1.2,bench_stream_start_ns,1601.9
hxe_top-1.2,cell_area_um2,8909.28
hxe_top-1.2,core_area_um2,48988.6
hxe_top-1.2,die_area_um2,51027.3
hxe_top-1.2,excepted_endpoints,74098
hxe_top-1.2,exceptions,38
hxe_top-1.2,hold_slack_ns,0.010108
hxe_top-1.2,max_delays_ns,6.51515
hxe_top-1.2,multicycles,11
hxe_top-1.2,period_ns,0.84175
hxe_top-1.2,power_mw,132.785
hxe_top-1.2,setup_slack_ns,0.02915
hxe_top-1.2,synth_cells,34397
hxe_top-1.2,timed_endpoints,116666
hxe_top-1.2,wire_length_um,448800
hxe_top-1.3,bench_phase_cycles,136
hxe_top-1.3,bench_stream_end_ns,34083.7
hxe_top-1.3,bench_stream_start_ns,1601.9
hxe_top-1.3,cell_area_um2,8909.28
hxe_top-1.3,core_area_um2,48988.6
hxe_top-1.3,die_area_um2,51027.3
hxe_top-1.3,excepted_endpoints,74098
hxe_top-1.3,exceptions,38
hxe_top-1.3,hold_slack_ns,0.010108
hxe_top-1.3,max_delays_ns,6.51515
hxe_top-1.3,multicycles,11
hxe_top-1.3,period_ns,0.84175
hxe_top-1.3,power_mw,132.785
hxe_top-1.3,setup_slack_ns,0.02915
hxe_top-1.3,synth_cells,37953
hxe_top-1.3,timed_endpoints,116666
hxe_top-1.3,wire_length_um,448800
