name,figure,value
clat,bench_down_beats_per_cycle,1
clat,bench_down_latency_cycles,12
clat,bench_up_beats_per_cycle,1
clat,bench_up_latency_cycles,9
clat,cell_area_um2,11010.2
clat,core_area_um2,29663
clat,die_area_um2,31563.1
clat,excepted_endpoints,5916
clat,exceptions,8
clat,hold_slack_ns,0.002595
clat,max_delays_ns,13
clat,period_ns,1
clat,power_mw,34.8286
clat,setup_slack_ns,0.007087
clat,synth_cells,58602
clat,timed_endpoints,106892
clat,wire_length_um,615526
