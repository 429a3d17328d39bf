name,figure,value
marsabit_shb,bench_frame_cycles,36802
marsabit_shb,bench_stall_cycles,3746
marsabit_shb,cell_area_um2,555794
marsabit_shb,core_area_um2,2.56617e+06
marsabit_shb,die_area_um2,2.63719e+06
marsabit_shb,excepted_endpoints,4267
marsabit_shb,exceptions,16
marsabit_shb,hold_slack_ns,0.130475
marsabit_shb,max_delays_ns,68.474
marsabit_shb,period_ns,8.474
marsabit_shb,power_mw,27.9172
marsabit_shb,setup_slack_ns,0.143071
marsabit_shb,synth_cells,29893
marsabit_shb,timed_endpoints,18534
marsabit_shb,wire_length_um,2.15422e+06
