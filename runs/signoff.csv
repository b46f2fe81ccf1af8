name,figure,value
narrows_ame,bench_four_pass_frame_cycles,199863
narrows_ame,bench_frame_cycles,249913
narrows_ame,bench_pass_cycles,49264
narrows_ame,cell_area_um2,767775
narrows_ame,core_area_um2,4.29902e+06
narrows_ame,die_area_um2,4.38906e+06
narrows_ame,excepted_endpoints,182
narrows_ame,exceptions,18
narrows_ame,hold_slack_ns,-2.94087
narrows_ame,max_delays_ns,12.195
narrows_ame,pass_cycles_five_multipliers,49264
narrows_ame,period_ns,12.195
narrows_ame,power_mw,162.143
narrows_ame,setup_slack_ns,-3.93089
narrows_ame,synth_cells,58586
narrows_ame,timed_endpoints,36402
narrows_ame,wire_length_um,4.99713e+06
