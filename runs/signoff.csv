name,figure,value
los_engine,bench_points_per_cycle,2
los_engine,cell_area_um2,521819
los_engine,core_area_um2,6.29284e+06
los_engine,die_area_um2,6.49247e+06
los_engine,excepted_endpoints,10420
los_engine,exceptions,20
los_engine,hold_slack_ns,0.158182
los_engine,logic_power_mw,55.3351
los_engine,max_delays_ns,13.333
los_engine,period_ns,13.333
los_engine,power_mw,119.342
los_engine,setup_slack_ns,3.09788
los_engine,synth_cells,35631
los_engine,timed_endpoints,70714
los_engine,wire_length_um,3.71343e+06
los_engine_90mhz,bench_points_per_cycle,2
los_engine_90mhz,cell_area_um2,521819
los_engine_90mhz,core_area_um2,6.29284e+06
los_engine_90mhz,die_area_um2,6.49247e+06
los_engine_90mhz,excepted_endpoints,10420
los_engine_90mhz,exceptions,20
los_engine_90mhz,hold_slack_ns,0.158182
los_engine_90mhz,logic_power_mw,65.9205
los_engine_90mhz,max_delays_ns,11.111
los_engine_90mhz,period_ns,11.111
los_engine_90mhz,power_mw,142.711
los_engine_90mhz,setup_slack_ns,0.942882
los_engine_90mhz,synth_cells,35631
los_engine_90mhz,timed_endpoints,70714
los_engine_90mhz,wire_length_um,3.71343e+06
los_engine_rev2,bench_points_per_cycle,2
los_engine_rev2,cell_area_um2,518500
los_engine_rev2,core_area_um2,6.29284e+06
los_engine_rev2,die_area_um2,6.49247e+06
los_engine_rev2,excepted_endpoints,10284
los_engine_rev2,exceptions,20
los_engine_rev2,hold_slack_ns,0.115931
los_engine_rev2,max_delays_ns,13.333
los_engine_rev2,period_ns,13.333
los_engine_rev2,power_mw,134.851
los_engine_rev2,setup_slack_ns,2.02126
los_engine_rev2,synth_cells,37171
los_engine_rev2,timed_endpoints,70223
los_engine_rev2,wire_length_um,3.72372e+06
los_engine_rev2_90mhz,bench_points_per_cycle,2
los_engine_rev2_90mhz,cell_area_um2,518500
los_engine_rev2_90mhz,core_area_um2,6.29284e+06
los_engine_rev2_90mhz,die_area_um2,6.49247e+06
los_engine_rev2_90mhz,excepted_endpoints,10284
los_engine_rev2_90mhz,exceptions,20
los_engine_rev2_90mhz,hold_slack_ns,0.115931
los_engine_rev2_90mhz,max_delays_ns,11.111
los_engine_rev2_90mhz,period_ns,11.111
los_engine_rev2_90mhz,power_mw,161.432
los_engine_rev2_90mhz,setup_slack_ns,0.784849
los_engine_rev2_90mhz,synth_cells,37171
los_engine_rev2_90mhz,timed_endpoints,70223
los_engine_rev2_90mhz,wire_length_um,3.72372e+06
