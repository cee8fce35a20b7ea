name,figure,value
goshawk_mfb,bench_frame_cycles,128
goshawk_mfb,bench_latency_cycles,8
goshawk_mfb,cell_area_um2,6204.64
goshawk_mfb,core_area_um2,33520.9
goshawk_mfb,die_area_um2,35153.8
goshawk_mfb,excepted_endpoints,348
goshawk_mfb,exceptions,12
goshawk_mfb,hold_slack_ns,0.017384
goshawk_mfb,max_delays_ns,0.943
goshawk_mfb,period_ns,0.943
goshawk_mfb,power_mw,42.0219
goshawk_mfb,setup_slack_ns,0.036969
goshawk_mfb,synth_cells,35176
goshawk_mfb,timed_endpoints,28518
goshawk_mfb,wire_length_um,552934
