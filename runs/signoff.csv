name,figure,value
pimc,bench_apply_latency_cycles,6
pimc,bench_elements_per_cycle,1
pimc,bench_solve_cycles,24423
pimc,cell_area_um2,11664.4
pimc,core_area_um2,53900.6
pimc,die_area_um2,55943.5
pimc,excepted_endpoints,1708
pimc,exceptions,20
pimc,hold_slack_ns,0.016701
pimc,max_delays_ns,18.941
pimc,period_ns,0.941
pimc,power_mw,53.3358
pimc,setup_slack_ns,0.017401
pimc,synth_cells,70637
pimc,timed_endpoints,39692
pimc,wire_length_um,656152
