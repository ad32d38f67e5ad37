name,figure,value
puttyroot,bench_latency_cycles,1770
puttyroot,bench_throughput_mbyte_s,3805.8
puttyroot,cell_area_um2,9437.59
puttyroot,core_area_um2,25477.4
puttyroot,die_area_um2,26915.8
puttyroot,die_aspect,1.6025
puttyroot,excepted_endpoints,0
puttyroot,exceptions,2
puttyroot,hold_slack_ns,0.002304
puttyroot,period_ns,0.909
puttyroot,power_mw,44.5608
puttyroot,setup_slack_ns,0.065114
puttyroot,synth_cells,56593
puttyroot,timed_endpoints,30190
puttyroot,wire_length_um,428238
puttyroot_1200,bench_latency_cycles,1770
puttyroot_1200,bench_throughput_mbyte_s,4153
puttyroot_1200,cell_area_um2,9415.55
puttyroot_1200,core_area_um2,25477.4
puttyroot_1200,die_area_um2,26915.8
puttyroot_1200,die_aspect,1.6025
puttyroot_1200,excepted_endpoints,0
puttyroot_1200,exceptions,2
puttyroot_1200,hold_slack_ns,0.00182
puttyroot_1200,period_ns,0.833
puttyroot_1200,power_mw,47.8735
puttyroot_1200,setup_slack_ns,0.036325
puttyroot_1200,synth_cells,56627
puttyroot_1200,timed_endpoints,30202
puttyroot_1200,wire_length_um,458639
puttyroot_1200_eco,bench_latency_cycles,1770
puttyroot_1200_eco,bench_throughput_mbyte_s,4153
puttyroot_1200_eco,cell_area_um2,9415.55
puttyroot_1200_eco,core_area_um2,25477.4
puttyroot_1200_eco,die_area_um2,26915.8
puttyroot_1200_eco,die_aspect,1.6025
puttyroot_1200_eco,excepted_endpoints,0
puttyroot_1200_eco,exceptions,2
puttyroot_1200_eco,hold_slack_ns,0.006006
puttyroot_1200_eco,period_ns,0.833
puttyroot_1200_eco,power_mw,47.288
puttyroot_1200_eco,setup_slack_ns,0.019428
puttyroot_1200_eco,synth_cells,56627
puttyroot_1200_eco,timed_endpoints,30202
puttyroot_1200_eco,wire_length_um,458639
puttyroot_a1,bench_latency_cycles,1770
puttyroot_a1,bench_throughput_mbyte_s,3805.8
puttyroot_a1,cell_area_um2,9437.59
puttyroot_a1,core_area_um2,25477.4
puttyroot_a1,die_area_um2,26915.8
puttyroot_a1,die_aspect,1.6025
puttyroot_a1,excepted_endpoints,0
puttyroot_a1,exceptions,2
puttyroot_a1,hold_slack_ns,0.004547
puttyroot_a1,period_ns,0.909
puttyroot_a1,power_mw,44.0063
puttyroot_a1,setup_slack_ns,0.023388
puttyroot_a1,synth_cells,56949
puttyroot_a1,timed_endpoints,30202
puttyroot_a1,wire_length_um,428665
puttyroot_a2,bench_latency_cycles,1770
puttyroot_a2,bench_throughput_mbyte_s,3805.8
puttyroot_a2,cell_area_um2,9437.59
puttyroot_a2,core_area_um2,25477.4
puttyroot_a2,die_area_um2,26915.8
puttyroot_a2,die_aspect,1.6025
puttyroot_a2,excepted_endpoints,0
puttyroot_a2,exceptions,2
puttyroot_a2,hold_slack_ns,0.004547
puttyroot_a2,period_ns,0.909
puttyroot_a2,power_mw,44.0069
puttyroot_a2,setup_slack_ns,0.023388
puttyroot_a2,synth_cells,56667
puttyroot_a2,timed_endpoints,30202
puttyroot_a2,wire_length_um,428790
puttyroot_eco,bench_latency_cycles,1770
puttyroot_eco,bench_throughput_mbyte_s,3805.8
puttyroot_eco,cell_area_um2,9437.59
puttyroot_eco,core_area_um2,25477.4
puttyroot_eco,die_area_um2,26915.8
puttyroot_eco,die_aspect,1.6025
puttyroot_eco,excepted_endpoints,0
puttyroot_eco,exceptions,2
puttyroot_eco,hold_slack_ns,0.004547
puttyroot_eco,period_ns,0.909
puttyroot_eco,power_mw,44.0011
puttyroot_eco,setup_slack_ns,0.023388
puttyroot_eco,synth_cells,56593
puttyroot_eco,timed_endpoints,30190
puttyroot_eco,wire_length_um,428238
