name,figure,value
evd,bench_cycles_per_solution,384
evd,bench_four_solution_span,1536
evd,cell_area_um2,13708.8
evd,core_area_um2,23683.9
evd,die_area_um2,25069.2
evd,excepted_endpoints,268
evd,exceptions,8
evd,hold_slack_ns,0.006236
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,48.4695
evd,setup_slack_ns,0.011088
evd,synth_cells,84969
evd,timed_endpoints,41808
evd,wire_length_um,467418
