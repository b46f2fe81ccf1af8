name,figure,value
narrows_ame,bench_four_pass_frame_cycles,199879
narrows_ame,bench_frame_cycles,249836
narrows_ame,bench_pass_cycles,49264
narrows_ame,cell_area_um2,799471
narrows_ame,core_area_um2,4.5339e+06
narrows_ame,die_area_um2,4.6308e+06
narrows_ame,excepted_endpoints,266
narrows_ame,exceptions,24
narrows_ame,hold_slack_ns,0.056532
narrows_ame,max_delays_ns,12.195
narrows_ame,period_ns,12.195
narrows_ame,power_mw,171.05
narrows_ame,setup_slack_ns,-0.846514
narrows_ame,synth_cells,59707
narrows_ame,timed_endpoints,39047
narrows_ame,wire_length_um,4.00214e+06
narrows_ame_revb,bench_four_pass_frame_cycles,199879
narrows_ame_revb,bench_frame_cycles,249836
narrows_ame_revb,bench_pass_cycles,49264
narrows_ame_revb,cell_area_um2,826879
narrows_ame_revb,core_area_um2,4.29875e+06
narrows_ame_revb,die_area_um2,4.39423e+06
narrows_ame_revb,excepted_endpoints,266
narrows_ame_revb,exceptions,24
narrows_ame_revb,hold_slack_ns,-0.084633
narrows_ame_revb,max_delays_ns,12.195
narrows_ame_revb,period_ns,12.195
narrows_ame_revb,power_mw,182.789
narrows_ame_revb,setup_slack_ns,-2.15654
narrows_ame_revb,synth_cells,59707
narrows_ame_revb,timed_endpoints,39113
narrows_ame_revb,wire_length_um,4.45083e+06
