name,figure,value
gemshorn_src,bench_carrier_msps,2946.17
gemshorn_src,bench_loop_latency_cycles,31
gemshorn_src,cell_area_um2,5639.25
gemshorn_src,core_area_um2,122096
gemshorn_src,die_area_um2,124472
gemshorn_src,excepted_endpoints,936
gemshorn_src,exceptions,14
gemshorn_src,hold_slack_ns,0.007955
gemshorn_src,max_delays_ns,10.6782
gemshorn_src,period_ns,0.678168
gemshorn_src,power_mw,385.096
gemshorn_src,setup_slack_ns,0.08016
gemshorn_src,synth_cells,24048
gemshorn_src,timed_endpoints,59084
gemshorn_src,wire_length_um,418405
src_carrier,bench_cycles,4280
src_carrier,cell_area_um2,10928
src_carrier,core_area_um2,20294.8
src_carrier,die_area_um2,20980.7
src_carrier,excepted_endpoints,64
src_carrier,exceptions,6
src_carrier,hold_slack_ns,0.003193
src_carrier,max_delays_ns,10
src_carrier,period_ns,0.678168
src_carrier,power_mw,81.1702
src_carrier,setup_slack_ns,0.008159
src_carrier,synth_cells,61938
src_carrier,timed_endpoints,67959
src_carrier,wire_length_um,329122
