name,figure,value
evd,bench_cycles_per_solution,384
evd,cell_area_um2,13730.6
evd,core_area_um2,23683.9
evd,die_area_um2,25069.2
evd,excepted_endpoints,264
evd,exceptions,8
evd,hold_slack_ns,0.00696
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,54.3256
evd,setup_slack_ns,0.010887
evd,synth_cells,81469
evd,timed_endpoints,38650
evd,wire_length_um,432682
