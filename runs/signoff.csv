name,figure,value
evd,bench_cycles_per_solution,384
evd,cell_area_um2,13730.6
evd,core_area_um2,23683.9
evd,die_area_um2,25069.2
evd,excepted_endpoints,268
evd,exceptions,8
evd,hold_slack_ns,0.006967
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,54.3259
evd,setup_slack_ns,0.010891
evd,synth_cells,81548
evd,timed_endpoints,38658
evd,wire_length_um,433021
