name,figure,value
marsabit_shb,bench_frame_cycles,36802
marsabit_shb,bench_stall_cycles,3746
marsabit_shb,cell_area_um2,900935
marsabit_shb,core_area_um2,2.56617e+06
marsabit_shb,die_area_um2,2.63719e+06
marsabit_shb,excepted_endpoints,9253
marsabit_shb,exceptions,20
marsabit_shb,hold_slack_ns,0.126613
marsabit_shb,max_delays_ns,68.474
marsabit_shb,period_ns,8.474
marsabit_shb,power_mw,22.822
marsabit_shb,setup_slack_ns,1.11266
marsabit_shb,synth_cells,39180
marsabit_shb,timed_endpoints,52661
marsabit_shb,wire_length_um,3.06564e+06
marsabit_shb_130mhz,bench_frame_cycles,36620
marsabit_shb_130mhz,bench_stall_cycles,3383
marsabit_shb_130mhz,cell_area_um2,900935
marsabit_shb_130mhz,core_area_um2,2.56617e+06
marsabit_shb_130mhz,die_area_um2,2.63719e+06
marsabit_shb_130mhz,excepted_endpoints,9253
marsabit_shb_130mhz,exceptions,20
marsabit_shb_130mhz,hold_slack_ns,0.126613
marsabit_shb_130mhz,max_delays_ns,67.692
marsabit_shb_130mhz,period_ns,7.692
marsabit_shb_130mhz,power_mw,24.8569
marsabit_shb_130mhz,setup_slack_ns,0.33066
marsabit_shb_130mhz,synth_cells,39180
marsabit_shb_130mhz,timed_endpoints,52661
marsabit_shb_130mhz,wire_length_um,3.06564e+06
