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
anchovy_wlb_eco,bench_beat_to_flit_cycles,5
anchovy_wlb_eco,bench_cycles_per_beat,2
anchovy_wlb_eco,cell_area_um2,7660.61
anchovy_wlb_eco,core_area_um2,56959.8
anchovy_wlb_eco,die_area_um2,59097.6
anchovy_wlb_eco,excepted_endpoints,746
anchovy_wlb_eco,exceptions,18
anchovy_wlb_eco,hold_slack_ns,0.010255
anchovy_wlb_eco,max_delays_ns,10.938
anchovy_wlb_eco,period_ns,0.938
anchovy_wlb_eco,power_mw,127.684
anchovy_wlb_eco,setup_slack_ns,0.04087
anchovy_wlb_eco,synth_cells,41479
anchovy_wlb_eco,timed_endpoints,46671
anchovy_wlb_eco,wire_length_um,942247
