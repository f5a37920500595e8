name,figure,value
ewc_slice,bench_cycles_per_token,8
ewc_slice,bench_demand_stall_cycles,160
ewc_slice,bench_hit_cycles,8
ewc_slice,bench_lanes,32
ewc_slice,bench_prefetch_cycles,68
ewc_slice,bench_prefetch_cycles_saturated,68
ewc_slice,bench_stall_cycles,3
ewc_slice,cell_area_um2,2399.18
ewc_slice,core_area_um2,12806.1
ewc_slice,die_area_um2,13069.5
ewc_slice,excepted_endpoints,0
ewc_slice,exceptions,2
ewc_slice,hold_slack_ns,0.012575
ewc_slice,period_ns,1.111
ewc_slice,power_mw,33.8666
ewc_slice,setup_slack_ns,0.028787
ewc_slice,synth_cells,15189
ewc_slice,timed_endpoints,10965
ewc_slice,wire_length_um,177421
