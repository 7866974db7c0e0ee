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
los_engine_eco1,bench_points_per_cycle,2
los_engine_eco1,cell_area_um2,505949
los_engine_eco1,core_area_um2,6.29284e+06
los_engine_eco1,die_area_um2,6.49247e+06
los_engine_eco1,excepted_endpoints,10358
los_engine_eco1,exceptions,22
los_engine_eco1,hold_slack_ns,0.137927
los_engine_eco1,max_delays_ns,13.333
los_engine_eco1,period_ns,13.333
los_engine_eco1,power_mw,131.994
los_engine_eco1,setup_slack_ns,0.665129
los_engine_eco1,synth_cells,35776
los_engine_eco1,timed_endpoints,70260
los_engine_eco1,wire_length_um,3.29139e+06
