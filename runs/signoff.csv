name,figure,value
lfu_port,bench_dequeue_rate,1
lfu_port,bench_enqueue_rate,1
lfu_port,bench_fence_cycles,4
lfu_port,bench_purge_cycles,514
lfu_port,bench_response_cycles,3
lfu_port,cell_area_um2,2771.45
lfu_port,core_area_um2,7364.96
lfu_port,die_area_um2,7559.63
lfu_port,excepted_endpoints,0
lfu_port,exceptions,2
lfu_port,hold_slack_ns,0.008691
lfu_port,period_ns,1.176
lfu_port,power_mw,42.5976
lfu_port,setup_slack_ns,0.051718
lfu_port,synth_cells,16079
lfu_port,timed_endpoints,14808
lfu_port,wire_length_um,123096
lfu_port_1ghz,bench_dequeue_rate,1
lfu_port_1ghz,bench_enqueue_rate,1
lfu_port_1ghz,bench_fence_cycles,4
lfu_port_1ghz,bench_purge_cycles,514
lfu_port_1ghz,bench_response_cycles,3
lfu_port_1ghz,cell_area_um2,2781.92
lfu_port_1ghz,core_area_um2,7364.96
lfu_port_1ghz,die_area_um2,7559.63
lfu_port_1ghz,excepted_endpoints,0
lfu_port_1ghz,exceptions,2
lfu_port_1ghz,hold_slack_ns,0.01093
lfu_port_1ghz,period_ns,1
lfu_port_1ghz,power_mw,49.9607
lfu_port_1ghz,setup_slack_ns,0.050831
lfu_port_1ghz,synth_cells,16068
lfu_port_1ghz,timed_endpoints,14808
lfu_port_1ghz,wire_length_um,123837
lfu_port_1tc,bench_dequeue_rate,1
lfu_port_1tc,bench_enqueue_rate,1
lfu_port_1tc,bench_fence_cycles,4
lfu_port_1tc,bench_purge_cycles,514
lfu_port_1tc,bench_response_cycles,3
lfu_port_1tc,cell_area_um2,1605.46
lfu_port_1tc,core_area_um2,4405.96
lfu_port_1tc,die_area_um2,5533.28
lfu_port_1tc,excepted_endpoints,0
lfu_port_1tc,exceptions,2
lfu_port_1tc,hold_slack_ns,0.01219
lfu_port_1tc,period_ns,1.176
lfu_port_1tc,power_mw,20.6011
lfu_port_1tc,setup_slack_ns,0.058984
lfu_port_1tc,synth_cells,9187
lfu_port_1tc,timed_endpoints,9294
lfu_port_1tc,wire_length_um,66933.5
lfu_port_lp,bench_dequeue_rate,1
lfu_port_lp,bench_enqueue_rate,1
lfu_port_lp,bench_fence_cycles,4
lfu_port_lp,bench_purge_cycles,514
lfu_port_lp,bench_response_cycles,3
lfu_port_lp,cell_area_um2,2790.71
lfu_port_lp,core_area_um2,7364.96
lfu_port_lp,die_area_um2,7559.63
lfu_port_lp,excepted_endpoints,0
lfu_port_lp,exceptions,2
lfu_port_lp,hold_slack_ns,0.013935
lfu_port_lp,period_ns,1.176
lfu_port_lp,power_mw,21.6563
lfu_port_lp,setup_slack_ns,0.046439
lfu_port_lp,synth_cells,16050
lfu_port_lp,timed_endpoints,14828
lfu_port_lp,wire_length_um,126189
lfu_top,bench_dequeue_rate,1
lfu_top,bench_enqueue_rate,1
lfu_top,bench_fence_cycles,4
lfu_top,bench_purge_cycles,514
lfu_top,bench_response_cycles,3
lfu_top,cell_area_um2,3525.17
lfu_top,core_area_um2,42512.9
lfu_top,die_area_um2,44425.8
lfu_top,excepted_endpoints,456
lfu_top,exceptions,18
lfu_top,hold_slack_ns,0.007907
lfu_top,max_delays_ns,11.176
lfu_top,period_ns,1.176
lfu_top,power_mw,184.519
lfu_top,setup_slack_ns,0.111133
lfu_top,synth_cells,20133
lfu_top,timed_endpoints,20240
lfu_top,wire_length_um,273112
lfu_top_1ghz,bench_dequeue_rate,1
lfu_top_1ghz,bench_enqueue_rate,1
lfu_top_1ghz,bench_fence_cycles,4
lfu_top_1ghz,bench_purge_cycles,514
lfu_top_1ghz,bench_response_cycles,3
lfu_top_1ghz,cell_area_um2,3530.9
lfu_top_1ghz,core_area_um2,42512.9
lfu_top_1ghz,die_area_um2,44425.8
lfu_top_1ghz,excepted_endpoints,456
lfu_top_1ghz,exceptions,18
lfu_top_1ghz,hold_slack_ns,0.009826
lfu_top_1ghz,max_delays_ns,11
lfu_top_1ghz,period_ns,1
lfu_top_1ghz,power_mw,216.258
lfu_top_1ghz,setup_slack_ns,0.110805
lfu_top_1ghz,synth_cells,20239
lfu_top_1ghz,timed_endpoints,20240
lfu_top_1ghz,wire_length_um,280414
lfu_top_1ghz_eco,bench_dequeue_rate,1
lfu_top_1ghz_eco,bench_enqueue_rate,1
lfu_top_1ghz_eco,bench_fence_cycles,4
lfu_top_1ghz_eco,bench_purge_cycles,514
lfu_top_1ghz_eco,bench_response_cycles,3
lfu_top_1ghz_eco,cell_area_um2,3591.52
lfu_top_1ghz_eco,core_area_um2,42512.9
lfu_top_1ghz_eco,die_area_um2,44425.8
lfu_top_1ghz_eco,excepted_endpoints,456
lfu_top_1ghz_eco,exceptions,18
lfu_top_1ghz_eco,hold_slack_ns,0.009824
lfu_top_1ghz_eco,max_delays_ns,11
lfu_top_1ghz_eco,period_ns,1
lfu_top_1ghz_eco,power_mw,216.38
lfu_top_1ghz_eco,setup_slack_ns,0.001935
lfu_top_1ghz_eco,synth_cells,20239
lfu_top_1ghz_eco,timed_endpoints,20240
lfu_top_1ghz_eco,wire_length_um,308889
lfu_top_1ghz_eco_fix,bench_dequeue_rate,1
lfu_top_1ghz_eco_fix,bench_enqueue_rate,1
lfu_top_1ghz_eco_fix,bench_fence_cycles,4
lfu_top_1ghz_eco_fix,bench_purge_cycles,514
lfu_top_1ghz_eco_fix,bench_response_cycles,3
lfu_top_1ghz_eco_fix,cell_area_um2,3603.16
lfu_top_1ghz_eco_fix,core_area_um2,42512.9
lfu_top_1ghz_eco_fix,die_area_um2,44425.8
lfu_top_1ghz_eco_fix,excepted_endpoints,456
lfu_top_1ghz_eco_fix,exceptions,18
lfu_top_1ghz_eco_fix,hold_slack_ns,0.008269
lfu_top_1ghz_eco_fix,max_delays_ns,11
lfu_top_1ghz_eco_fix,period_ns,1
lfu_top_1ghz_eco_fix,power_mw,216.419
lfu_top_1ghz_eco_fix,setup_slack_ns,0.040311
lfu_top_1ghz_eco_fix,synth_cells,20230
lfu_top_1ghz_eco_fix,timed_endpoints,20240
lfu_top_1ghz_eco_fix,wire_length_um,316025
lfu_top_1ghz_fix,bench_dequeue_rate,1
lfu_top_1ghz_fix,bench_enqueue_rate,1
lfu_top_1ghz_fix,bench_fence_cycles,4
lfu_top_1ghz_fix,bench_purge_cycles,514
lfu_top_1ghz_fix,bench_response_cycles,3
lfu_top_1ghz_fix,cell_area_um2,3542.53
lfu_top_1ghz_fix,core_area_um2,42512.9
lfu_top_1ghz_fix,die_area_um2,44425.8
lfu_top_1ghz_fix,excepted_endpoints,456
lfu_top_1ghz_fix,exceptions,18
lfu_top_1ghz_fix,hold_slack_ns,0.008272
lfu_top_1ghz_fix,max_delays_ns,11
lfu_top_1ghz_fix,period_ns,1
lfu_top_1ghz_fix,power_mw,216.301
lfu_top_1ghz_fix,setup_slack_ns,0.079425
lfu_top_1ghz_fix,synth_cells,20230
lfu_top_1ghz_fix,timed_endpoints,20240
lfu_top_1ghz_fix,wire_length_um,287618
lfu_top_1tc,bench_dequeue_rate,1
lfu_top_1tc,bench_enqueue_rate,1
lfu_top_1tc,bench_fence_cycles,4
lfu_top_1tc,bench_purge_cycles,514
lfu_top_1tc,bench_response_cycles,3
lfu_top_1tc,cell_area_um2,2475.95
lfu_top_1tc,core_area_um2,35290.6
lfu_top_1tc,die_area_um2,37035.5
lfu_top_1tc,excepted_endpoints,452
lfu_top_1tc,exceptions,18
lfu_top_1tc,hold_slack_ns,0.009345
lfu_top_1tc,max_delays_ns,11.176
lfu_top_1tc,period_ns,1.176
lfu_top_1tc,power_mw,94.9474
lfu_top_1tc,setup_slack_ns,0.089967
lfu_top_1tc,synth_cells,14267
lfu_top_1tc,timed_endpoints,14518
lfu_top_1tc,wire_length_um,173109
lfu_top_1tc_eco,bench_dequeue_rate,1
lfu_top_1tc_eco,bench_enqueue_rate,1
lfu_top_1tc_eco,bench_fence_cycles,4
lfu_top_1tc_eco,bench_purge_cycles,514
lfu_top_1tc_eco,bench_response_cycles,3
lfu_top_1tc_eco,cell_area_um2,2535.78
lfu_top_1tc_eco,core_area_um2,35290.6
lfu_top_1tc_eco,die_area_um2,37035.5
lfu_top_1tc_eco,excepted_endpoints,452
lfu_top_1tc_eco,exceptions,18
lfu_top_1tc_eco,hold_slack_ns,0.009345
lfu_top_1tc_eco,max_delays_ns,11.176
lfu_top_1tc_eco,period_ns,1.176
lfu_top_1tc_eco,power_mw,95.0495
lfu_top_1tc_eco,setup_slack_ns,0.089967
lfu_top_1tc_eco,synth_cells,14267
lfu_top_1tc_eco,timed_endpoints,14518
lfu_top_1tc_eco,wire_length_um,200886
lfu_top_eco,bench_dequeue_rate,1
lfu_top_eco,bench_enqueue_rate,1
lfu_top_eco,bench_fence_cycles,4
lfu_top_eco,bench_purge_cycles,514
lfu_top_eco,bench_response_cycles,3
lfu_top_eco,cell_area_um2,3586.05
lfu_top_eco,core_area_um2,42512.9
lfu_top_eco,die_area_um2,44425.8
lfu_top_eco,excepted_endpoints,456
lfu_top_eco,exceptions,18
lfu_top_eco,hold_slack_ns,0.008367
lfu_top_eco,max_delays_ns,11.176
lfu_top_eco,period_ns,1.176
lfu_top_eco,power_mw,184.629
lfu_top_eco,setup_slack_ns,0.103981
lfu_top_eco,synth_cells,20133
lfu_top_eco,timed_endpoints,20240
lfu_top_eco,wire_length_um,301577
lfu_top_eco_fix,bench_dequeue_rate,1
lfu_top_eco_fix,bench_enqueue_rate,1
lfu_top_eco_fix,bench_fence_cycles,4
lfu_top_eco_fix,bench_purge_cycles,514
lfu_top_eco_fix,bench_response_cycles,3
lfu_top_eco_fix,cell_area_um2,3571.44
lfu_top_eco_fix,core_area_um2,42512.9
lfu_top_eco_fix,die_area_um2,44425.8
lfu_top_eco_fix,excepted_endpoints,456
lfu_top_eco_fix,exceptions,18
lfu_top_eco_fix,hold_slack_ns,0.005594
lfu_top_eco_fix,max_delays_ns,11.176
lfu_top_eco_fix,period_ns,1.176
lfu_top_eco_fix,power_mw,184.476
lfu_top_eco_fix,setup_slack_ns,0.071104
lfu_top_eco_fix,synth_cells,20214
lfu_top_eco_fix,timed_endpoints,20240
lfu_top_eco_fix,wire_length_um,293868
lfu_top_fix,bench_dequeue_rate,1
lfu_top_fix,bench_enqueue_rate,1
lfu_top_fix,bench_fence_cycles,4
lfu_top_fix,bench_purge_cycles,514
lfu_top_fix,bench_response_cycles,3
lfu_top_fix,cell_area_um2,3510.82
lfu_top_fix,core_area_um2,42512.9
lfu_top_fix,die_area_um2,44425.8
lfu_top_fix,excepted_endpoints,456
lfu_top_fix,exceptions,18
lfu_top_fix,hold_slack_ns,0.005426
lfu_top_fix,max_delays_ns,11.176
lfu_top_fix,period_ns,1.176
lfu_top_fix,power_mw,184.371
lfu_top_fix,setup_slack_ns,0.07123
lfu_top_fix,synth_cells,20214
lfu_top_fix,timed_endpoints,20240
lfu_top_fix,wire_length_um,265421
lfu_top_lp,bench_dequeue_rate,1
lfu_top_lp,bench_enqueue_rate,1
lfu_top_lp,bench_fence_cycles,4
lfu_top_lp,bench_purge_cycles,514
lfu_top_lp,bench_response_cycles,3
lfu_top_lp,cell_area_um2,3525.17
lfu_top_lp,core_area_um2,42512.9
lfu_top_lp,die_area_um2,44425.8
lfu_top_lp,excepted_endpoints,456
lfu_top_lp,exceptions,18
lfu_top_lp,hold_slack_ns,0.007907
lfu_top_lp,max_delays_ns,11.176
lfu_top_lp,period_ns,1.176
lfu_top_lp,power_mw,100.762
lfu_top_lp,setup_slack_ns,0.104547
lfu_top_lp,synth_cells,20133
lfu_top_lp,timed_endpoints,20240
lfu_top_lp,wire_length_um,273112
lfu_top_lp_fix,bench_dequeue_rate,1
lfu_top_lp_fix,bench_enqueue_rate,1
lfu_top_lp_fix,bench_fence_cycles,4
lfu_top_lp_fix,bench_purge_cycles,514
lfu_top_lp_fix,bench_response_cycles,3
lfu_top_lp_fix,cell_area_um2,3510.82
lfu_top_lp_fix,core_area_um2,42512.9
lfu_top_lp_fix,die_area_um2,44425.8
lfu_top_lp_fix,excepted_endpoints,456
lfu_top_lp_fix,exceptions,18
lfu_top_lp_fix,hold_slack_ns,0.005426
lfu_top_lp_fix,max_delays_ns,11.176
lfu_top_lp_fix,period_ns,1.176
lfu_top_lp_fix,power_mw,100.614
lfu_top_lp_fix,setup_slack_ns,0.07123
lfu_top_lp_fix,synth_cells,20214
lfu_top_lp_fix,timed_endpoints,20240
lfu_top_lp_fix,wire_length_um,265421
