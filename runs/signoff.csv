name,figure,value
lfu_port,bench_dequeue_rate,1
lfu_port,bench_enqueue_rate,1
lfu_port,bench_fence_cycles,4
lfu_port,bench_purge_cycles,514
lfu_port,bench_response_cycles,3
lfu_port,cell_area_um2,2741.71
lfu_port,core_area_um2,7366.55
lfu_port,die_area_um2,7567.46
lfu_port,excepted_endpoints,0
lfu_port,exceptions,2
lfu_port,hold_slack_ns,0.006467
lfu_port,period_ns,1.176
lfu_port,power_mw,42.3549
lfu_port,setup_slack_ns,0.050491
lfu_port,synth_cells,16098
lfu_port,timed_endpoints,14808
lfu_port,wire_length_um,126670
