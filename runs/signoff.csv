name,figure,value
puttyroot,bench_latency_cycles,1700
puttyroot,bench_throughput_mbyte_s,3805.8
puttyroot,cell_area_um2,8110.93
puttyroot,core_area_um2,22446.8
puttyroot,die_area_um2,23794.9
puttyroot,excepted_endpoints,0
puttyroot,exceptions,2
puttyroot,hold_slack_ns,0.005477
puttyroot,period_ns,0.909
puttyroot,power_mw,45.5616
puttyroot,setup_slack_ns,0.044528
puttyroot,synth_cells,45728
puttyroot,timed_endpoints,28982
puttyroot,wire_length_um,509676
