name,figure,value
dre,bench_cycles_per_pixel,34.533
dre,cell_area_um2,11364.1
dre,core_area_um2,30051.7
dre,die_area_um2,31120.1
dre,excepted_endpoints,0
dre,exceptions,1
dre,hold_slack_ns,0.009139
dre,period_ns,0.943
dre,power_mw,50.1534
dre,setup_slack_ns,0.022944
dre,synth_cells,69524
dre,timed_endpoints,55288
dre,wire_length_um,434993
