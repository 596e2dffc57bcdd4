name,figure,value
pwe,bench_cycles_per_cell,4
pwe,cell_area_um2,20686.6
pwe,core_area_um2,162317
pwe,die_area_um2,165939
pwe,excepted_endpoints,354
pwe,exceptions,12
pwe,hold_slack_ns,0.006738
pwe,max_delays_ns,28.612
pwe,period_ns,0.678
pwe,power_mw,132.614
pwe,setup_slack_ns,0.013925
pwe,synth_cells,93547
pwe,timed_endpoints,136072
pwe,wire_length_um,2.42848e+06
