name,figure,value
pimc,bench_apply_latency_cycles,6
pimc,bench_elements_per_cycle,1
pimc,bench_solve_cycles,24423
pimc,cell_area_um2,11669
pimc,core_area_um2,53943.7
pimc,die_area_um2,55987.2
pimc,excepted_endpoints,1696
pimc,exceptions,20
pimc,hold_slack_ns,0.005389
pimc,max_delays_ns,18.941
pimc,period_ns,0.941
pimc,power_mw,53.1293
pimc,setup_slack_ns,0.034863
pimc,synth_cells,71009
pimc,timed_endpoints,39692
pimc,wire_length_um,658292
