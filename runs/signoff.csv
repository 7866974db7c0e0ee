name,figure,value
los_engine,bench_points_per_cycle,2
los_engine,cell_area_um2,496700
los_engine,core_area_um2,6.29284e+06
los_engine,die_area_um2,6.49247e+06
los_engine,excepted_endpoints,10208
los_engine,exceptions,22
los_engine,hold_slack_ns,0.142121
los_engine,max_delays_ns,13.333
los_engine,period_ns,13.333
los_engine,power_mw,130.402
los_engine,setup_slack_ns,1.06007
los_engine,synth_cells,35478
los_engine,timed_endpoints,69481
los_engine,wire_length_um,3.22963e+06
