name,figure,value
src_carrier,bench_cycles,4280
src_carrier,cell_area_um2,10921.7
src_carrier,core_area_um2,20294.8
src_carrier,die_area_um2,20980.7
src_carrier,excepted_endpoints,64
src_carrier,exceptions,6
src_carrier,hold_slack_ns,0.002673
src_carrier,max_delays_ns,10
src_carrier,period_ns,0.678168
src_carrier,power_mw,81.1177
src_carrier,setup_slack_ns,0.007906
src_carrier,synth_cells,61938
src_carrier,timed_endpoints,67959
src_carrier,wire_length_um,329071
