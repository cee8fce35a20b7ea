name,figure,value
goshawk_mfb,bench_frame_cycles,128
goshawk_mfb,bench_latency_cycles,8
goshawk_mfb,cell_area_um2,6074.6
goshawk_mfb,core_area_um2,33520.9
goshawk_mfb,die_area_um2,35039.2
goshawk_mfb,excepted_endpoints,348
goshawk_mfb,exceptions,12
goshawk_mfb,hold_slack_ns,0.018168
goshawk_mfb,max_delays_ns,0.943
goshawk_mfb,period_ns,0.943
goshawk_mfb,power_mw,42.0507
goshawk_mfb,setup_slack_ns,0.05055
goshawk_mfb,synth_cells,35176
goshawk_mfb,timed_endpoints,28518
goshawk_mfb,wire_length_um,573117
goshawk_mfb-clamp,bench_frame_cycles,128
goshawk_mfb-clamp,bench_latency_cycles,8
goshawk_mfb-clamp,cell_area_um2,6110.49
goshawk_mfb-clamp,core_area_um2,33520.9
goshawk_mfb-clamp,die_area_um2,35039.2
goshawk_mfb-clamp,excepted_endpoints,348
goshawk_mfb-clamp,exceptions,12
goshawk_mfb-clamp,hold_slack_ns,0.018278
goshawk_mfb-clamp,max_delays_ns,0.943
goshawk_mfb-clamp,period_ns,0.943
goshawk_mfb-clamp,power_mw,42.0937
goshawk_mfb-clamp,setup_slack_ns,0.050576
goshawk_mfb-clamp,synth_cells,35509
goshawk_mfb-clamp,timed_endpoints,28586
goshawk_mfb-clamp,wire_length_um,583686
