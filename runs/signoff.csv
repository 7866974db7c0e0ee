name,figure,value
los_engine,bench_points_per_cycle,2
los_engine,cell_area_um2,502834
los_engine,core_area_um2,6.29284e+06
los_engine,die_area_um2,6.49247e+06
los_engine,excepted_endpoints,10350
los_engine,exceptions,22
los_engine,hold_slack_ns,0.137925
los_engine,max_delays_ns,13.333
los_engine,period_ns,13.333
los_engine,power_mw,131.671
los_engine,setup_slack_ns,0.967288
los_engine,synth_cells,35958
los_engine,timed_endpoints,70168
los_engine,wire_length_um,3.2525e+06
