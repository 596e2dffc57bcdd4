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
pwe_eco,bench_cycles_per_cell,4
pwe_eco,bench_four_engine_cycles_per_cell,4
pwe_eco,cell_area_um2,20504.1
pwe_eco,core_area_um2,162317
pwe_eco,die_area_um2,165939
pwe_eco,excepted_endpoints,354
pwe_eco,exceptions,12
pwe_eco,hold_slack_ns,0.007612
pwe_eco,max_delays_ns,28.612
pwe_eco,period_ns,0.678
pwe_eco,power_mw,139.192
pwe_eco,setup_slack_ns,0.024147
pwe_eco,synth_cells,93416
pwe_eco,timed_endpoints,134882
pwe_eco,wire_length_um,2.42149e+06
