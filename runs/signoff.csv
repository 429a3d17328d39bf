name,figure,value
marsabit_shb,bench_frame_cycles,36802
marsabit_shb,bench_stall_cycles,3746
marsabit_shb,cell_area_um2,902902
marsabit_shb,core_area_um2,2.56617e+06
marsabit_shb,die_area_um2,2.63719e+06
marsabit_shb,excepted_endpoints,9262
marsabit_shb,exceptions,20
marsabit_shb,hold_slack_ns,0.131648
marsabit_shb,max_delays_ns,68.474
marsabit_shb,period_ns,8.474
marsabit_shb,power_mw,22.8111
marsabit_shb,setup_slack_ns,1.08348
marsabit_shb,synth_cells,39142
marsabit_shb,timed_endpoints,52694
marsabit_shb,wire_length_um,2.99199e+06
marsabit_shb_130mhz,bench_frame_cycles,36620
marsabit_shb_130mhz,bench_stall_cycles,3383
marsabit_shb_130mhz,cell_area_um2,902902
marsabit_shb_130mhz,core_area_um2,2.56617e+06
marsabit_shb_130mhz,die_area_um2,2.63719e+06
marsabit_shb_130mhz,excepted_endpoints,9262
marsabit_shb_130mhz,exceptions,20
marsabit_shb_130mhz,hold_slack_ns,0.131648
marsabit_shb_130mhz,max_delays_ns,67.692
marsabit_shb_130mhz,period_ns,7.692
marsabit_shb_130mhz,power_mw,24.8447
marsabit_shb_130mhz,setup_slack_ns,0.301477
marsabit_shb_130mhz,synth_cells,39142
marsabit_shb_130mhz,timed_endpoints,52694
marsabit_shb_130mhz,wire_length_um,2.99199e+06
