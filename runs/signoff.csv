name,figure,value
attock_pic,bench_beats_compared,6144
attock_pic,bench_frames_checked,33
attock_pic,bench_idle_end_ns,253238
attock_pic,bench_idle_start_ns,232891
attock_pic,bench_lanes,5
attock_pic,bench_load_end_ns,228995
attock_pic,bench_load_start_ns,176516
attock_pic,bench_window_cycles,6190
attock_pic,bench_window_passes,3
attock_pic,bench_windows_checked,3
attock_pic,cell_area_um2,553866
attock_pic,core_area_um2,2.22694e+06
attock_pic,die_area_um2,2.26734e+06
attock_pic,excepted_endpoints,417
attock_pic,exceptions,15
attock_pic,hold_slack_ns,0.054253
attock_pic,max_delays_ns,32.954
attock_pic,period_ns,8.477
attock_pic,power_mw,20.7116
attock_pic,setup_slack_ns,0.794661
attock_pic,synth_cells,27879
attock_pic,timed_endpoints,20101
attock_pic,window_cycles_per_pass,2063.33
attock_pic,wire_length_um,1.62874e+06
attock_pic_137m,bench_beats_compared,6144
attock_pic_137m,bench_frames_checked,33
attock_pic_137m,bench_idle_end_ns,220044
attock_pic_137m,bench_idle_start_ns,202605
attock_pic_137m,bench_lanes,5
attock_pic_137m,bench_load_end_ns,199056
attock_pic_137m,bench_load_start_ns,154072
attock_pic_137m,bench_window_cycles,6191
attock_pic_137m,bench_window_passes,3
attock_pic_137m,bench_windows_checked,3
attock_pic_137m,cell_area_um2,614499
attock_pic_137m,core_area_um2,2.32189e+06
attock_pic_137m,die_area_um2,2.36131e+06
attock_pic_137m,excepted_endpoints,421
attock_pic_137m,exceptions,15
attock_pic_137m,hold_slack_ns,0.086331
attock_pic_137m,max_delays_ns,30.532
attock_pic_137m,period_ns,7.266
attock_pic_137m,power_mw,28.9464
attock_pic_137m,setup_slack_ns,0.07149
attock_pic_137m,synth_cells,30352
attock_pic_137m,timed_endpoints,22947
attock_pic_137m,window_cycles_per_pass,2063.67
attock_pic_137m,wire_length_um,1.78734e+06
attock_pic_137m_base,bench_beats_compared,6144
attock_pic_137m_base,bench_frames_checked,33
attock_pic_137m_base,bench_idle_end_ns,220007
attock_pic_137m_base,bench_idle_start_ns,202569
attock_pic_137m_base,bench_lanes,5
attock_pic_137m_base,bench_load_end_ns,199034
attock_pic_137m_base,bench_load_start_ns,154057
attock_pic_137m_base,bench_window_cycles,6190
attock_pic_137m_base,bench_window_passes,3
attock_pic_137m_base,bench_windows_checked,3
attock_pic_137m_base,cell_area_um2,571776
attock_pic_137m_base,core_area_um2,2.32189e+06
attock_pic_137m_base,die_area_um2,2.36131e+06
attock_pic_137m_base,energy_per_cycle_pj,162.766
attock_pic_137m_base,excepted_endpoints,421
attock_pic_137m_base,exceptions,15
attock_pic_137m_base,hold_slack_ns,0.048191
attock_pic_137m_base,max_delays_ns,30.532
attock_pic_137m_base,period_ns,7.266
attock_pic_137m_base,power_mw,22.401
attock_pic_137m_base,setup_slack_ns,0.066538
attock_pic_137m_base,synth_cells,30033
attock_pic_137m_base,timed_endpoints,20609
attock_pic_137m_base,window_cycles_per_pass,2063.33
attock_pic_137m_base,wire_length_um,1.65571e+06
attock_pic_137m_base_density,bench_beats_compared,6144
attock_pic_137m_base_density,bench_frames_checked,33
attock_pic_137m_base_density,bench_idle_end_ns,220007
attock_pic_137m_base_density,bench_idle_start_ns,202569
attock_pic_137m_base_density,bench_lanes,5
attock_pic_137m_base_density,bench_load_end_ns,199034
attock_pic_137m_base_density,bench_load_start_ns,154057
attock_pic_137m_base_density,bench_window_cycles,6190
attock_pic_137m_base_density,bench_window_passes,3
attock_pic_137m_base_density,bench_windows_checked,3
attock_pic_137m_base_density,cell_area_um2,571776
attock_pic_137m_base_density,core_area_um2,2.32189e+06
attock_pic_137m_base_density,die_area_um2,2.36131e+06
attock_pic_137m_base_density,energy_per_cycle_pj,162.766
attock_pic_137m_base_density,excepted_endpoints,421
attock_pic_137m_base_density,exceptions,15
attock_pic_137m_base_density,hold_slack_ns,0.048191
attock_pic_137m_base_density,max_delays_ns,30.532
attock_pic_137m_base_density,period_ns,7.266
attock_pic_137m_base_density,power_mw,22.401
attock_pic_137m_base_density,setup_slack_ns,0.066538
attock_pic_137m_base_density,synth_cells,30033
attock_pic_137m_base_density,timed_endpoints,20609
attock_pic_137m_base_density,window_cycles_per_pass,2063.33
attock_pic_137m_base_density,wire_length_um,1.65571e+06
attock_pic_137m_eco2,bench_beats_compared,6144
attock_pic_137m_eco2,bench_frames_checked,33
attock_pic_137m_eco2,bench_idle_end_ns,220007
attock_pic_137m_eco2,bench_idle_start_ns,202569
attock_pic_137m_eco2,bench_lanes,5
attock_pic_137m_eco2,bench_load_end_ns,199034
attock_pic_137m_eco2,bench_load_start_ns,154057
attock_pic_137m_eco2,bench_window_cycles,6190
attock_pic_137m_eco2,bench_window_passes,3
attock_pic_137m_eco2,bench_windows_checked,3
attock_pic_137m_eco2,cell_area_um2,571776
attock_pic_137m_eco2,core_area_um2,2.32189e+06
attock_pic_137m_eco2,die_area_um2,2.36131e+06
attock_pic_137m_eco2,energy_per_cycle_pj,162.88
attock_pic_137m_eco2,excepted_endpoints,421
attock_pic_137m_eco2,exceptions,15
attock_pic_137m_eco2,hold_slack_ns,0.048191
attock_pic_137m_eco2,max_delays_ns,30.532
attock_pic_137m_eco2,period_ns,7.266
attock_pic_137m_eco2,power_mw,22.4167
attock_pic_137m_eco2,setup_slack_ns,0.066538
attock_pic_137m_eco2,synth_cells,30469
attock_pic_137m_eco2,timed_endpoints,20621
attock_pic_137m_eco2,window_cycles_per_pass,2063.33
attock_pic_137m_eco2,wire_length_um,1.65748e+06
attock_pic_137m_eco2_density,bench_beats_compared,6144
attock_pic_137m_eco2_density,bench_frames_checked,33
attock_pic_137m_eco2_density,bench_idle_end_ns,220007
attock_pic_137m_eco2_density,bench_idle_start_ns,202569
attock_pic_137m_eco2_density,bench_lanes,5
attock_pic_137m_eco2_density,bench_load_end_ns,199034
attock_pic_137m_eco2_density,bench_load_start_ns,154057
attock_pic_137m_eco2_density,bench_window_cycles,6190
attock_pic_137m_eco2_density,bench_window_passes,3
attock_pic_137m_eco2_density,bench_windows_checked,3
attock_pic_137m_eco2_density,cell_area_um2,571776
attock_pic_137m_eco2_density,core_area_um2,2.32189e+06
attock_pic_137m_eco2_density,die_area_um2,2.36131e+06
attock_pic_137m_eco2_density,energy_per_cycle_pj,162.88
attock_pic_137m_eco2_density,excepted_endpoints,421
attock_pic_137m_eco2_density,exceptions,15
attock_pic_137m_eco2_density,hold_slack_ns,0.048191
attock_pic_137m_eco2_density,max_delays_ns,30.532
attock_pic_137m_eco2_density,period_ns,7.266
attock_pic_137m_eco2_density,power_mw,22.4167
attock_pic_137m_eco2_density,setup_slack_ns,0.066538
attock_pic_137m_eco2_density,synth_cells,30469
attock_pic_137m_eco2_density,timed_endpoints,20621
attock_pic_137m_eco2_density,window_cycles_per_pass,2063.33
attock_pic_137m_eco2_density,wire_length_um,1.65748e+06
attock_pic_137m_eco3,bench_beats_compared,6144
attock_pic_137m_eco3,bench_frames_checked,33
attock_pic_137m_eco3,bench_idle_end_ns,220007
attock_pic_137m_eco3,bench_idle_start_ns,202569
attock_pic_137m_eco3,bench_lanes,5
attock_pic_137m_eco3,bench_load_end_ns,199034
attock_pic_137m_eco3,bench_load_start_ns,154057
attock_pic_137m_eco3,bench_window_cycles,6190
attock_pic_137m_eco3,bench_window_passes,3
attock_pic_137m_eco3,bench_windows_checked,3
attock_pic_137m_eco3,cell_area_um2,571776
attock_pic_137m_eco3,core_area_um2,2.32189e+06
attock_pic_137m_eco3,die_area_um2,2.36131e+06
attock_pic_137m_eco3,energy_per_cycle_pj,162.882
attock_pic_137m_eco3,excepted_endpoints,421
attock_pic_137m_eco3,exceptions,15
attock_pic_137m_eco3,hold_slack_ns,0.048188
attock_pic_137m_eco3,max_delays_ns,30.532
attock_pic_137m_eco3,period_ns,7.266
attock_pic_137m_eco3,power_mw,22.417
attock_pic_137m_eco3,setup_slack_ns,0.066546
attock_pic_137m_eco3,synth_cells,30042
attock_pic_137m_eco3,timed_endpoints,20621
attock_pic_137m_eco3,window_cycles_per_pass,2063.33
attock_pic_137m_eco3,wire_length_um,1.65831e+06
attock_pic_137m_eco3_density,bench_beats_compared,6144
attock_pic_137m_eco3_density,bench_frames_checked,33
attock_pic_137m_eco3_density,bench_idle_end_ns,220007
attock_pic_137m_eco3_density,bench_idle_start_ns,202569
attock_pic_137m_eco3_density,bench_lanes,5
attock_pic_137m_eco3_density,bench_load_end_ns,199034
attock_pic_137m_eco3_density,bench_load_start_ns,154057
attock_pic_137m_eco3_density,bench_window_cycles,6190
attock_pic_137m_eco3_density,bench_window_passes,3
attock_pic_137m_eco3_density,bench_windows_checked,3
attock_pic_137m_eco3_density,cell_area_um2,571776
attock_pic_137m_eco3_density,core_area_um2,2.32189e+06
attock_pic_137m_eco3_density,die_area_um2,2.36131e+06
attock_pic_137m_eco3_density,energy_per_cycle_pj,162.882
attock_pic_137m_eco3_density,excepted_endpoints,421
attock_pic_137m_eco3_density,exceptions,15
attock_pic_137m_eco3_density,hold_slack_ns,0.048188
attock_pic_137m_eco3_density,max_delays_ns,30.532
attock_pic_137m_eco3_density,period_ns,7.266
attock_pic_137m_eco3_density,power_mw,22.417
attock_pic_137m_eco3_density,setup_slack_ns,0.066546
attock_pic_137m_eco3_density,synth_cells,30042
attock_pic_137m_eco3_density,timed_endpoints,20621
attock_pic_137m_eco3_density,window_cycles_per_pass,2063.33
attock_pic_137m_eco3_density,wire_length_um,1.65831e+06
attock_pic_137m_lp,bench_beats_compared,6144
attock_pic_137m_lp,bench_frames_checked,33
attock_pic_137m_lp,bench_idle_end_ns,220007
attock_pic_137m_lp,bench_idle_start_ns,202569
attock_pic_137m_lp,bench_lanes,5
attock_pic_137m_lp,bench_load_end_ns,199034
attock_pic_137m_lp,bench_load_start_ns,154057
attock_pic_137m_lp,bench_window_cycles,6190
attock_pic_137m_lp,bench_window_passes,3
attock_pic_137m_lp,bench_windows_checked,3
attock_pic_137m_lp,cell_area_um2,559456
attock_pic_137m_lp,core_area_um2,2.32189e+06
attock_pic_137m_lp,die_area_um2,2.36131e+06
attock_pic_137m_lp,energy_per_cycle_pj,161.624
attock_pic_137m_lp,excepted_endpoints,421
attock_pic_137m_lp,exceptions,15
attock_pic_137m_lp,hold_slack_ns,0.08825
attock_pic_137m_lp,max_delays_ns,30.532
attock_pic_137m_lp,period_ns,7.266
attock_pic_137m_lp,power_mw,22.2439
attock_pic_137m_lp,setup_slack_ns,0.052633
attock_pic_137m_lp,synth_cells,30033
attock_pic_137m_lp,timed_endpoints,20609
attock_pic_137m_lp,window_cycles_per_pass,2063.33
attock_pic_137m_lp,wire_length_um,1.64031e+06
attock_pic_eco1,bench_beats_compared,6144
attock_pic_eco1,bench_frames_checked,33
attock_pic_eco1,bench_idle_end_ns,253238
attock_pic_eco1,bench_idle_start_ns,232891
attock_pic_eco1,bench_lanes,5
attock_pic_eco1,bench_load_end_ns,228995
attock_pic_eco1,bench_load_start_ns,176516
attock_pic_eco1,bench_window_cycles,6190
attock_pic_eco1,bench_window_passes,3
attock_pic_eco1,bench_windows_checked,3
attock_pic_eco1,cell_area_um2,564008
attock_pic_eco1,core_area_um2,2.22694e+06
attock_pic_eco1,die_area_um2,2.26734e+06
attock_pic_eco1,excepted_endpoints,417
attock_pic_eco1,exceptions,15
attock_pic_eco1,hold_slack_ns,0.055337
attock_pic_eco1,max_delays_ns,32.954
attock_pic_eco1,period_ns,8.477
attock_pic_eco1,power_mw,20.7318
attock_pic_eco1,setup_slack_ns,0.661001
attock_pic_eco1,synth_cells,28654
attock_pic_eco1,timed_endpoints,20101
attock_pic_eco1,window_cycles_per_pass,2063.33
attock_pic_eco1,wire_length_um,1.7045e+06
attock_pic_r112,bench_beats_compared,6144
attock_pic_r112,bench_frames_checked,33
attock_pic_r112,bench_idle_end_ns,253238
attock_pic_r112,bench_idle_start_ns,232891
attock_pic_r112,bench_lanes,5
attock_pic_r112,bench_load_end_ns,228995
attock_pic_r112,bench_load_start_ns,176516
attock_pic_r112,bench_window_cycles,6190
attock_pic_r112,bench_window_passes,3
attock_pic_r112,bench_windows_checked,3
attock_pic_r112,cell_area_um2,557151
attock_pic_r112,core_area_um2,2.22694e+06
attock_pic_r112,die_area_um2,2.26734e+06
attock_pic_r112,excepted_endpoints,417
attock_pic_r112,exceptions,15
attock_pic_r112,hold_slack_ns,0.044654
attock_pic_r112,max_delays_ns,32.954
attock_pic_r112,period_ns,8.477
attock_pic_r112,power_mw,20.549
attock_pic_r112,setup_slack_ns,1.0226
attock_pic_r112,synth_cells,28790
attock_pic_r112,timed_endpoints,20101
attock_pic_r112,window_cycles_per_pass,2063.33
attock_pic_r112,wire_length_um,1.64981e+06
