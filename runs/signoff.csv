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
hxe_tile-1.4,bench_phase_cycles,136
hxe_tile-1.4,bench_stream_end_ns,34083.7
hxe_tile-1.4,bench_stream_start_ns,1601.9
hxe_tile-1.4,cell_area_um2,2417.95
hxe_tile-1.4,core_area_um2,3609.83
hxe_tile-1.4,die_area_um2,3877.99
hxe_tile-1.4,excepted_endpoints,4990
hxe_tile-1.4,exceptions,3
hxe_tile-1.4,hold_slack_ns,0.007802
hxe_tile-1.4,multicycles,11
hxe_tile-1.4,period_ns,0.84175
hxe_tile-1.4,power_mw,6.79473
hxe_tile-1.4,setup_slack_ns,0.038992
hxe_tile-1.4,synth_cells,14641
hxe_tile-1.4,timed_endpoints,20461
hxe_tile-1.4,wire_length_um,71645.2
hxe_tile-1.4-1.25ghz,bench_phase_cycles,136
hxe_tile-1.4-1.25ghz,bench_stream_end_ns,34083.7
hxe_tile-1.4-1.25ghz,bench_stream_start_ns,1601.9
hxe_tile-1.4-1.25ghz,cell_area_um2,2417.95
hxe_tile-1.4-1.25ghz,core_area_um2,3609.83
hxe_tile-1.4-1.25ghz,die_area_um2,3877.99
hxe_tile-1.4-1.25ghz,excepted_endpoints,4990
hxe_tile-1.4-1.25ghz,exceptions,3
hxe_tile-1.4-1.25ghz,hold_slack_ns,0.007802
hxe_tile-1.4-1.25ghz,multicycles,11
hxe_tile-1.4-1.25ghz,period_ns,0.8
hxe_tile-1.4-1.25ghz,power_mw,7.14632
hxe_tile-1.4-1.25ghz,setup_slack_ns,0.008502
hxe_tile-1.4-1.25ghz,synth_cells,14641
hxe_tile-1.4-1.25ghz,timed_endpoints,20461
hxe_tile-1.4-1.25ghz,wire_length_um,71645.2
hxe_tile-1.5,bench_phase_cycles,136
hxe_tile-1.5,bench_stream_end_ns,34083.7
hxe_tile-1.5,bench_stream_start_ns,1601.9
hxe_tile-1.5,cell_area_um2,2417.95
hxe_tile-1.5,core_area_um2,3609.83
hxe_tile-1.5,die_area_um2,3877.99
hxe_tile-1.5,excepted_endpoints,4990
hxe_tile-1.5,exceptions,3
hxe_tile-1.5,hold_slack_ns,0.008029
hxe_tile-1.5,multicycles,11
hxe_tile-1.5,period_ns,0.84175
hxe_tile-1.5,power_mw,6.7925
hxe_tile-1.5,setup_slack_ns,0.038978
hxe_tile-1.5,synth_cells,14641
hxe_tile-1.5,timed_endpoints,20461
hxe_tile-1.5,wire_length_um,71645.2
hxe_tile-1.5-1.25ghz,bench_phase_cycles,136
hxe_tile-1.5-1.25ghz,bench_stream_end_ns,34083.7
hxe_tile-1.5-1.25ghz,bench_stream_start_ns,1601.9
hxe_tile-1.5-1.25ghz,cell_area_um2,2417.95
hxe_tile-1.5-1.25ghz,core_area_um2,3609.83
hxe_tile-1.5-1.25ghz,die_area_um2,3877.99
hxe_tile-1.5-1.25ghz,excepted_endpoints,4990
hxe_tile-1.5-1.25ghz,exceptions,3
hxe_tile-1.5-1.25ghz,hold_slack_ns,0.008029
hxe_tile-1.5-1.25ghz,multicycles,11
hxe_tile-1.5-1.25ghz,period_ns,0.8
hxe_tile-1.5-1.25ghz,power_mw,7.14398
hxe_tile-1.5-1.25ghz,setup_slack_ns,0.008508
hxe_tile-1.5-1.25ghz,synth_cells,14641
hxe_tile-1.5-1.25ghz,timed_endpoints,20461
hxe_tile-1.5-1.25ghz,wire_length_um,71645.2
hxe_tile-2.0,bench_phase_cycles,136
hxe_tile-2.0,bench_stream_end_ns,34083.7
hxe_tile-2.0,bench_stream_start_ns,1601.9
hxe_tile-2.0,cell_area_um2,2462.69
hxe_tile-2.0,core_area_um2,3609.83
hxe_tile-2.0,die_area_um2,3877.99
hxe_tile-2.0,excepted_endpoints,5012
hxe_tile-2.0,exceptions,3
hxe_tile-2.0,hold_slack_ns,0.005753
hxe_tile-2.0,multicycles,11
hxe_tile-2.0,period_ns,0.84175
hxe_tile-2.0,power_mw,3.96293
hxe_tile-2.0,setup_slack_ns,0.040295
hxe_tile-2.0,synth_cells,14001
hxe_tile-2.0,timed_endpoints,20519
hxe_tile-2.0,wire_length_um,70627.1
hxe_tile-2.0-1.25ghz,bench_phase_cycles,136
hxe_tile-2.0-1.25ghz,bench_stream_end_ns,34083.7
hxe_tile-2.0-1.25ghz,bench_stream_start_ns,1601.9
hxe_tile-2.0-1.25ghz,cell_area_um2,2462.69
hxe_tile-2.0-1.25ghz,core_area_um2,3609.83
hxe_tile-2.0-1.25ghz,die_area_um2,3877.99
hxe_tile-2.0-1.25ghz,excepted_endpoints,5012
hxe_tile-2.0-1.25ghz,exceptions,3
hxe_tile-2.0-1.25ghz,hold_slack_ns,0.005753
hxe_tile-2.0-1.25ghz,multicycles,11
hxe_tile-2.0-1.25ghz,period_ns,0.8
hxe_tile-2.0-1.25ghz,power_mw,4.166
hxe_tile-2.0-1.25ghz,setup_slack_ns,0.008075
hxe_tile-2.0-1.25ghz,synth_cells,14001
hxe_tile-2.0-1.25ghz,timed_endpoints,20519
hxe_tile-2.0-1.25ghz,wire_length_um,70627.1
hxe_tile-2.1,bench_phase_cycles,136
hxe_tile-2.1,bench_stream_end_ns,34083.7
hxe_tile-2.1,bench_stream_start_ns,1601.9
hxe_tile-2.1,cell_area_um2,2462.69
hxe_tile-2.1,core_area_um2,3609.83
hxe_tile-2.1,die_area_um2,3877.99
hxe_tile-2.1,excepted_endpoints,5012
hxe_tile-2.1,exceptions,3
hxe_tile-2.1,hold_slack_ns,0.005753
hxe_tile-2.1,multicycles,11
hxe_tile-2.1,period_ns,0.84175
hxe_tile-2.1,power_mw,3.96293
hxe_tile-2.1,setup_slack_ns,0.040295
hxe_tile-2.1,synth_cells,14001
hxe_tile-2.1,timed_endpoints,20519
hxe_tile-2.1,wire_length_um,70627.1
hxe_tile-2.1-1.25ghz,bench_phase_cycles,136
hxe_tile-2.1-1.25ghz,bench_stream_end_ns,34083.7
hxe_tile-2.1-1.25ghz,bench_stream_start_ns,1601.9
hxe_tile-2.1-1.25ghz,cell_area_um2,2462.69
hxe_tile-2.1-1.25ghz,core_area_um2,3609.83
hxe_tile-2.1-1.25ghz,die_area_um2,3877.99
hxe_tile-2.1-1.25ghz,excepted_endpoints,5012
hxe_tile-2.1-1.25ghz,exceptions,3
hxe_tile-2.1-1.25ghz,hold_slack_ns,0.005753
hxe_tile-2.1-1.25ghz,multicycles,11
hxe_tile-2.1-1.25ghz,period_ns,0.8
hxe_tile-2.1-1.25ghz,power_mw,4.166
hxe_tile-2.1-1.25ghz,setup_slack_ns,0.008075
hxe_tile-2.1-1.25ghz,synth_cells,14001
hxe_tile-2.1-1.25ghz,timed_endpoints,20519
hxe_tile-2.1-1.25ghz,wire_length_um,70627.1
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
hxe_top-1.4,bench_phase_cycles,136
hxe_top-1.4,bench_stream_end_ns,34083.7
hxe_top-1.4,bench_stream_start_ns,1601.9
hxe_top-1.4,cell_area_um2,9085.45
hxe_top-1.4,core_area_um2,48988.6
hxe_top-1.4,die_area_um2,51027.3
hxe_top-1.4,excepted_endpoints,74098
hxe_top-1.4,exceptions,38
hxe_top-1.4,hold_slack_ns,0.007306
hxe_top-1.4,max_delays_ns,6.51515
hxe_top-1.4,multicycles,11
hxe_top-1.4,period_ns,0.84175
hxe_top-1.4,power_mw,132.546
hxe_top-1.4,setup_slack_ns,0.043909
hxe_top-1.4,synth_cells,34728
hxe_top-1.4,timed_endpoints,116666
hxe_top-1.4,wire_length_um,450200
hxe_top-1.4-1.25ghz,bench_phase_cycles,136
hxe_top-1.4-1.25ghz,bench_stream_end_ns,34083.7
hxe_top-1.4-1.25ghz,bench_stream_start_ns,1601.9
hxe_top-1.4-1.25ghz,cell_area_um2,9085.45
hxe_top-1.4-1.25ghz,core_area_um2,48988.6
hxe_top-1.4-1.25ghz,die_area_um2,51027.3
hxe_top-1.4-1.25ghz,excepted_endpoints,74098
hxe_top-1.4-1.25ghz,exceptions,38
hxe_top-1.4-1.25ghz,hold_slack_ns,0.007306
hxe_top-1.4-1.25ghz,max_delays_ns,6.44
hxe_top-1.4-1.25ghz,multicycles,11
hxe_top-1.4-1.25ghz,period_ns,0.8
hxe_top-1.4-1.25ghz,power_mw,139.302
hxe_top-1.4-1.25ghz,setup_slack_ns,0.012266
hxe_top-1.4-1.25ghz,synth_cells,34728
hxe_top-1.4-1.25ghz,timed_endpoints,116666
hxe_top-1.4-1.25ghz,wire_length_um,450200
hxe_top-1.5,bench_phase_cycles,136
hxe_top-1.5,bench_stream_end_ns,34083.7
hxe_top-1.5,bench_stream_start_ns,1601.9
hxe_top-1.5,cell_area_um2,9085.45
hxe_top-1.5,core_area_um2,48988.6
hxe_top-1.5,die_area_um2,51027.3
hxe_top-1.5,excepted_endpoints,74098
hxe_top-1.5,exceptions,38
hxe_top-1.5,hold_slack_ns,0.007306
hxe_top-1.5,max_delays_ns,6.51515
hxe_top-1.5,multicycles,11
hxe_top-1.5,period_ns,0.84175
hxe_top-1.5,power_mw,132.493
hxe_top-1.5,setup_slack_ns,0.028379
hxe_top-1.5,synth_cells,34607
hxe_top-1.5,timed_endpoints,116666
hxe_top-1.5,wire_length_um,450200
hxe_top-1.5-1.25ghz,bench_phase_cycles,136
hxe_top-1.5-1.25ghz,bench_stream_end_ns,34083.7
hxe_top-1.5-1.25ghz,bench_stream_start_ns,1601.9
hxe_top-1.5-1.25ghz,cell_area_um2,9085.45
hxe_top-1.5-1.25ghz,core_area_um2,48988.6
hxe_top-1.5-1.25ghz,die_area_um2,51027.3
hxe_top-1.5-1.25ghz,excepted_endpoints,74098
hxe_top-1.5-1.25ghz,exceptions,38
hxe_top-1.5-1.25ghz,hold_slack_ns,0.007306
hxe_top-1.5-1.25ghz,max_delays_ns,6.44
hxe_top-1.5-1.25ghz,multicycles,11
hxe_top-1.5-1.25ghz,period_ns,0.8
hxe_top-1.5-1.25ghz,power_mw,139.246
hxe_top-1.5-1.25ghz,setup_slack_ns,0.003328
hxe_top-1.5-1.25ghz,synth_cells,34607
hxe_top-1.5-1.25ghz,timed_endpoints,116666
hxe_top-1.5-1.25ghz,wire_length_um,450200
hxe_top-2.0,bench_phase_cycles,136
hxe_top-2.0,bench_stream_end_ns,34083.7
hxe_top-2.0,bench_stream_start_ns,1601.9
hxe_top-2.0,cell_area_um2,8711.42
hxe_top-2.0,core_area_um2,48988.6
hxe_top-2.0,die_area_um2,51027.3
hxe_top-2.0,excepted_endpoints,74448
hxe_top-2.0,exceptions,38
hxe_top-2.0,hold_slack_ns,0.008784
hxe_top-2.0,max_delays_ns,6.51515
hxe_top-2.0,multicycles,11
hxe_top-2.0,period_ns,0.84175
hxe_top-2.0,power_mw,100.88
hxe_top-2.0,setup_slack_ns,0.034416
hxe_top-2.0,synth_cells,31290
hxe_top-2.0,timed_endpoints,116994
hxe_top-2.0,wire_length_um,440802
hxe_top-2.0-1.25ghz,bench_phase_cycles,136
hxe_top-2.0-1.25ghz,bench_stream_end_ns,34083.7
hxe_top-2.0-1.25ghz,bench_stream_start_ns,1601.9
hxe_top-2.0-1.25ghz,cell_area_um2,8711.42
hxe_top-2.0-1.25ghz,core_area_um2,48988.6
hxe_top-2.0-1.25ghz,die_area_um2,51027.3
hxe_top-2.0-1.25ghz,excepted_endpoints,74448
hxe_top-2.0-1.25ghz,exceptions,38
hxe_top-2.0-1.25ghz,hold_slack_ns,0.008784
hxe_top-2.0-1.25ghz,max_delays_ns,6.44
hxe_top-2.0-1.25ghz,multicycles,11
hxe_top-2.0-1.25ghz,period_ns,0.8
hxe_top-2.0-1.25ghz,power_mw,105.977
hxe_top-2.0-1.25ghz,setup_slack_ns,0.009366
hxe_top-2.0-1.25ghz,synth_cells,31290
hxe_top-2.0-1.25ghz,timed_endpoints,116994
hxe_top-2.0-1.25ghz,wire_length_um,440802
hxe_top-2.1,bench_phase_cycles,136
hxe_top-2.1,bench_stream_end_ns,34083.7
hxe_top-2.1,bench_stream_start_ns,1601.9
hxe_top-2.1,cell_area_um2,8711.42
hxe_top-2.1,core_area_um2,48988.6
hxe_top-2.1,die_area_um2,51027.3
hxe_top-2.1,excepted_endpoints,74496
hxe_top-2.1,exceptions,38
hxe_top-2.1,hold_slack_ns,0.008781
hxe_top-2.1,max_delays_ns,6.51515
hxe_top-2.1,multicycles,11
hxe_top-2.1,period_ns,0.84175
hxe_top-2.1,power_mw,100.881
hxe_top-2.1,setup_slack_ns,0.034435
hxe_top-2.1,synth_cells,31290
hxe_top-2.1,timed_endpoints,117018
hxe_top-2.1,wire_length_um,440802
hxe_top-2.1-1.25ghz,bench_phase_cycles,136
hxe_top-2.1-1.25ghz,bench_stream_end_ns,34083.7
hxe_top-2.1-1.25ghz,bench_stream_start_ns,1601.9
hxe_top-2.1-1.25ghz,cell_area_um2,8711.42
hxe_top-2.1-1.25ghz,core_area_um2,48988.6
hxe_top-2.1-1.25ghz,die_area_um2,51027.3
hxe_top-2.1-1.25ghz,excepted_endpoints,74496
hxe_top-2.1-1.25ghz,exceptions,38
hxe_top-2.1-1.25ghz,hold_slack_ns,0.008781
hxe_top-2.1-1.25ghz,max_delays_ns,6.44
hxe_top-2.1-1.25ghz,multicycles,11
hxe_top-2.1-1.25ghz,period_ns,0.8
hxe_top-2.1-1.25ghz,power_mw,105.978
hxe_top-2.1-1.25ghz,setup_slack_ns,0.009385
hxe_top-2.1-1.25ghz,synth_cells,31290
hxe_top-2.1-1.25ghz,timed_endpoints,117018
hxe_top-2.1-1.25ghz,wire_length_um,440802
