name,figure,value
evd,bench_cycles_per_solution,384
evd,cell_area_um2,13597.7
evd,core_area_um2,23683.9
evd,die_area_um2,25069.2
evd,excepted_endpoints,264
evd,exceptions,8
evd,hold_slack_ns,0.006713
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,53.5166
evd,setup_slack_ns,0.012815
evd,synth_cells,81189
evd,timed_endpoints,38118
evd,wire_length_um,435417
