name,figure,value
anchovy_wlb,bench_beat_to_flit_cycles,5
anchovy_wlb,bench_cycles_per_beat,2
anchovy_wlb,cell_area_um2,7660.9
anchovy_wlb,core_area_um2,56959.8
anchovy_wlb,die_area_um2,59097.6
anchovy_wlb,excepted_endpoints,746
anchovy_wlb,exceptions,18
anchovy_wlb,hold_slack_ns,0.010255
anchovy_wlb,max_delays_ns,10.938
anchovy_wlb,period_ns,0.938
anchovy_wlb,power_mw,127.681
anchovy_wlb,setup_slack_ns,0.0406
anchovy_wlb,synth_cells,42255
anchovy_wlb,timed_endpoints,46671
anchovy_wlb,wire_length_um,939996
