name,figure,value
anchovy_wlb,bench_beat_to_flit_cycles,5
anchovy_wlb,bench_cycles_per_beat,2
anchovy_wlb,cell_area_um2,7615.13
anchovy_wlb,core_area_um2,56959.8
anchovy_wlb,die_area_um2,59097.6
anchovy_wlb,excepted_endpoints,744
anchovy_wlb,exceptions,18
anchovy_wlb,hold_slack_ns,0.009237
anchovy_wlb,max_delays_ns,10.938
anchovy_wlb,period_ns,0.938
anchovy_wlb,power_mw,126.411
anchovy_wlb,setup_slack_ns,0.05071
anchovy_wlb,synth_cells,41295
anchovy_wlb,timed_endpoints,46645
anchovy_wlb,wire_length_um,935832
