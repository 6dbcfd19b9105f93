name,figure,value
dre,bench_cycles_per_pixel,34.533
dre,cell_area_um2,10799
dre,core_area_um2,30051.7
dre,die_area_um2,31120.1
dre,excepted_endpoints,0
dre,exceptions,1
dre,hold_slack_ns,0.00556
dre,period_ns,0.943
dre,power_mw,47.4567
dre,setup_slack_ns,0.00709
dre,synth_cells,69545
dre,timed_endpoints,55510
dre,wire_length_um,445109
dre_eco,bench_cycles_per_pixel,34.533
dre_eco,cell_area_um2,10811.7
dre_eco,core_area_um2,30051.7
dre_eco,die_area_um2,31120.1
dre_eco,excepted_endpoints,0
dre_eco,exceptions,1
dre_eco,hold_slack_ns,0.005719
dre_eco,period_ns,0.943
dre_eco,power_mw,47.4468
dre_eco,setup_slack_ns,0.007934
dre_eco,synth_cells,69804
dre_eco,timed_endpoints,55553
dre_eco,wire_length_um,449014
dre_metal,bench_cycles_per_pixel,34.533
dre_metal,cell_area_um2,10811.7
dre_metal,core_area_um2,30051.7
dre_metal,die_area_um2,31120.1
dre_metal,excepted_endpoints,0
dre_metal,exceptions,1
dre_metal,hold_slack_ns,0.005871
dre_metal,period_ns,0.943
dre_metal,power_mw,47.4477
dre_metal,setup_slack_ns,0.007815
dre_metal,synth_cells,69723
dre_metal,timed_endpoints,55555
dre_metal,wire_length_um,449460
