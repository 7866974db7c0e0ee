name,figure,value
los_engine,bench_points_per_cycle,2
los_engine,cell_area_um2,518500
los_engine,core_area_um2,6.29284e+06
los_engine,die_area_um2,6.49247e+06
los_engine,excepted_endpoints,10316
los_engine,exceptions,22
los_engine,hold_slack_ns,0.115943
los_engine,max_delays_ns,13.333
los_engine,period_ns,13.333
los_engine,power_mw,134.848
los_engine,setup_slack_ns,2.93988
los_engine,synth_cells,36807
los_engine,timed_endpoints,70239
los_engine,wire_length_um,3.71164e+06
los_engine_90mhz,bench_points_per_cycle,2
los_engine_90mhz,cell_area_um2,518500
los_engine_90mhz,core_area_um2,6.29284e+06
los_engine_90mhz,die_area_um2,6.49247e+06
los_engine_90mhz,excepted_endpoints,10316
los_engine_90mhz,exceptions,22
los_engine_90mhz,hold_slack_ns,0.115943
los_engine_90mhz,max_delays_ns,11.111
los_engine_90mhz,period_ns,11.111
los_engine_90mhz,power_mw,161.428
los_engine_90mhz,setup_slack_ns,0.78488
los_engine_90mhz,synth_cells,36807
los_engine_90mhz,timed_endpoints,70239
los_engine_90mhz,wire_length_um,3.71164e+06
