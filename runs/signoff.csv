name,figure,value
pimc,bench_apply_latency_cycles,6
pimc,bench_elements_per_cycle,1
pimc,bench_solve_cycles,24423
pimc,cell_area_um2,11581.6
pimc,core_area_um2,53915
pimc,die_area_um2,55958
pimc,excepted_endpoints,1694
pimc,exceptions,20
pimc,hold_slack_ns,0.014841
pimc,max_delays_ns,18.941
pimc,period_ns,0.941
pimc,power_mw,52.7262
pimc,setup_slack_ns,0.036679
pimc,synth_cells,70695
pimc,timed_endpoints,39578
pimc,wire_length_um,654356
