name,figure,value
anchovy_wlb,bench_beat_to_flit_cycles,5
anchovy_wlb,bench_cycles_per_beat,2
anchovy_wlb,cell_area_um2,7458.57
anchovy_wlb,core_area_um2,56959.8
anchovy_wlb,die_area_um2,59097.6
anchovy_wlb,excepted_endpoints,1019
anchovy_wlb,exceptions,19
anchovy_wlb,hold_slack_ns,0.00986
anchovy_wlb,max_delays_ns,10.938
anchovy_wlb,period_ns,0.938
anchovy_wlb,power_mw,115.602
anchovy_wlb,setup_slack_ns,0.060215
anchovy_wlb,synth_cells,40260
anchovy_wlb,timed_endpoints,46731
anchovy_wlb,wire_length_um,970625
anchovy_wlb_1200,bench_beat_to_flit_cycles,5
anchovy_wlb_1200,bench_cycles_per_beat,2
anchovy_wlb_1200,cell_area_um2,7458.57
anchovy_wlb_1200,core_area_um2,56959.8
anchovy_wlb_1200,die_area_um2,59097.6
anchovy_wlb_1200,excepted_endpoints,1019
anchovy_wlb_1200,exceptions,19
anchovy_wlb_1200,hold_slack_ns,0.00986
anchovy_wlb_1200,max_delays_ns,10.833
anchovy_wlb_1200,period_ns,0.833
anchovy_wlb_1200,power_mw,130.625
anchovy_wlb_1200,setup_slack_ns,0.009651
anchovy_wlb_1200,synth_cells,40260
anchovy_wlb_1200,timed_endpoints,46731
anchovy_wlb_1200,wire_length_um,970625
anchovy_wlb_2_1,bench_beat_to_flit_cycles,5
anchovy_wlb_2_1,bench_cycles_per_beat,2
anchovy_wlb_2_1,cell_area_um2,7841.61
anchovy_wlb_2_1,core_area_um2,56959.8
anchovy_wlb_2_1,die_area_um2,59097.6
anchovy_wlb_2_1,excepted_endpoints,746
anchovy_wlb_2_1,exceptions,18
anchovy_wlb_2_1,hold_slack_ns,0.015052
anchovy_wlb_2_1,max_delays_ns,10.938
anchovy_wlb_2_1,period_ns,0.938
anchovy_wlb_2_1,power_mw,128.094
anchovy_wlb_2_1,setup_slack_ns,0.068097
anchovy_wlb_2_1,synth_cells,42256
anchovy_wlb_2_1,timed_endpoints,46671
anchovy_wlb_2_1,wire_length_um,961757
anchovy_wlb_2_1_1200,bench_beat_to_flit_cycles,5
anchovy_wlb_2_1_1200,bench_cycles_per_beat,2
anchovy_wlb_2_1_1200,cell_area_um2,7841.61
anchovy_wlb_2_1_1200,core_area_um2,56959.8
anchovy_wlb_2_1_1200,die_area_um2,59097.6
anchovy_wlb_2_1_1200,excepted_endpoints,746
anchovy_wlb_2_1_1200,exceptions,18
anchovy_wlb_2_1_1200,hold_slack_ns,0.015052
anchovy_wlb_2_1_1200,max_delays_ns,10.833
anchovy_wlb_2_1_1200,period_ns,0.833
anchovy_wlb_2_1_1200,power_mw,144.704
anchovy_wlb_2_1_1200,setup_slack_ns,0.01428
anchovy_wlb_2_1_1200,synth_cells,42256
anchovy_wlb_2_1_1200,timed_endpoints,46671
anchovy_wlb_2_1_1200,wire_length_um,961757
anchovy_wlb_log6,bench_beat_to_flit_cycles,5
anchovy_wlb_log6,bench_cycles_per_beat,2
anchovy_wlb_log6,cell_area_um2,7110.96
anchovy_wlb_log6,core_area_um2,45891.1
anchovy_wlb_log6,die_area_um2,47812.2
anchovy_wlb_log6,excepted_endpoints,1019
anchovy_wlb_log6,exceptions,19
anchovy_wlb_log6,hold_slack_ns,0.010315
anchovy_wlb_log6,max_delays_ns,10.938
anchovy_wlb_log6,period_ns,0.938
anchovy_wlb_log6,power_mw,94.8221
anchovy_wlb_log6,setup_slack_ns,0.072936
anchovy_wlb_log6,synth_cells,39201
anchovy_wlb_log6,timed_endpoints,45545
anchovy_wlb_log6,wire_length_um,736637
anchovy_wlb_log6_1200,bench_beat_to_flit_cycles,5
anchovy_wlb_log6_1200,bench_cycles_per_beat,2
anchovy_wlb_log6_1200,cell_area_um2,7110.96
anchovy_wlb_log6_1200,core_area_um2,45891.1
anchovy_wlb_log6_1200,die_area_um2,47812.2
anchovy_wlb_log6_1200,excepted_endpoints,1019
anchovy_wlb_log6_1200,exceptions,19
anchovy_wlb_log6_1200,hold_slack_ns,0.010315
anchovy_wlb_log6_1200,max_delays_ns,10.833
anchovy_wlb_log6_1200,period_ns,0.833
anchovy_wlb_log6_1200,power_mw,107.119
anchovy_wlb_log6_1200,setup_slack_ns,0.024437
anchovy_wlb_log6_1200,synth_cells,39201
anchovy_wlb_log6_1200,timed_endpoints,45545
anchovy_wlb_log6_1200,wire_length_um,736637
