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
goshawk_mfb-1150,bench_frame_cycles,128
goshawk_mfb-1150,bench_latency_cycles,8
goshawk_mfb-1150,cell_area_um2,6304.46
goshawk_mfb-1150,core_area_um2,33520.9
goshawk_mfb-1150,die_area_um2,35039.2
goshawk_mfb-1150,excepted_endpoints,348
goshawk_mfb-1150,exceptions,12
goshawk_mfb-1150,hold_slack_ns,0.016603
goshawk_mfb-1150,max_delays_ns,0.869
goshawk_mfb-1150,period_ns,0.869
goshawk_mfb-1150,power_mw,44.0477
goshawk_mfb-1150,setup_slack_ns,0.046479
goshawk_mfb-1150,synth_cells,36305
goshawk_mfb-1150,timed_endpoints,28586
goshawk_mfb-1150,wire_length_um,586845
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
goshawk_mfb-compact,bench_frame_cycles,128
goshawk_mfb-compact,bench_latency_cycles,8
goshawk_mfb-compact,cell_area_um2,6326.8
goshawk_mfb-compact,core_area_um2,30024.9
goshawk_mfb-compact,die_area_um2,31431.4
goshawk_mfb-compact,excepted_endpoints,348
goshawk_mfb-compact,exceptions,12
goshawk_mfb-compact,hold_slack_ns,0.021889
goshawk_mfb-compact,max_delays_ns,0.943
goshawk_mfb-compact,period_ns,0.943
goshawk_mfb-compact,power_mw,23.1193
goshawk_mfb-compact,setup_slack_ns,0.059678
goshawk_mfb-compact,synth_cells,35223
goshawk_mfb-compact,timed_endpoints,28920
goshawk_mfb-compact,wire_length_um,599916
goshawk_mfb-lowpower,bench_frame_cycles,128
goshawk_mfb-lowpower,bench_latency_cycles,8
goshawk_mfb-lowpower,cell_area_um2,6085.58
goshawk_mfb-lowpower,core_area_um2,33520.9
goshawk_mfb-lowpower,die_area_um2,35039.2
goshawk_mfb-lowpower,excepted_endpoints,348
goshawk_mfb-lowpower,exceptions,12
goshawk_mfb-lowpower,hold_slack_ns,0.018824
goshawk_mfb-lowpower,max_delays_ns,0.943
goshawk_mfb-lowpower,period_ns,0.943
goshawk_mfb-lowpower,power_mw,22.7852
goshawk_mfb-lowpower,setup_slack_ns,0.057904
goshawk_mfb-lowpower,synth_cells,35223
goshawk_mfb-lowpower,timed_endpoints,28600
goshawk_mfb-lowpower,wire_length_um,575800
goshawk_mfb-metaltrial,bench_frame_cycles,128
goshawk_mfb-metaltrial,bench_latency_cycles,8
goshawk_mfb-metaltrial,cell_area_um2,6234.32
goshawk_mfb-metaltrial,core_area_um2,33520.9
goshawk_mfb-metaltrial,die_area_um2,35039.2
goshawk_mfb-metaltrial,excepted_endpoints,348
goshawk_mfb-metaltrial,exceptions,12
goshawk_mfb-metaltrial,hold_slack_ns,0.016725
goshawk_mfb-metaltrial,max_delays_ns,0.943
goshawk_mfb-metaltrial,period_ns,0.943
goshawk_mfb-metaltrial,power_mw,23.131
goshawk_mfb-metaltrial,setup_slack_ns,0.066604
goshawk_mfb-metaltrial,synth_cells,35117
goshawk_mfb-metaltrial,timed_endpoints,28920
goshawk_mfb-metaltrial,wire_length_um,579570
goshawk_mfb-spares,bench_frame_cycles,128
goshawk_mfb-spares,bench_latency_cycles,8
goshawk_mfb-spares,cell_area_um2,6234.32
goshawk_mfb-spares,core_area_um2,33520.9
goshawk_mfb-spares,die_area_um2,35039.2
goshawk_mfb-spares,excepted_endpoints,348
goshawk_mfb-spares,exceptions,12
goshawk_mfb-spares,hold_slack_ns,0.016725
goshawk_mfb-spares,max_delays_ns,0.943
goshawk_mfb-spares,period_ns,0.943
goshawk_mfb-spares,power_mw,23.131
goshawk_mfb-spares,setup_slack_ns,0.066604
goshawk_mfb-spares,synth_cells,35223
goshawk_mfb-spares,timed_endpoints,28920
goshawk_mfb-spares,wire_length_um,579557
goshawk_mfb-statsfix,bench_frame_cycles,128
goshawk_mfb-statsfix,bench_latency_cycles,8
goshawk_mfb-statsfix,cell_area_um2,6326.8
goshawk_mfb-statsfix,core_area_um2,30024.9
goshawk_mfb-statsfix,die_area_um2,31431.4
goshawk_mfb-statsfix,excepted_endpoints,348
goshawk_mfb-statsfix,exceptions,12
goshawk_mfb-statsfix,hold_slack_ns,0.021889
goshawk_mfb-statsfix,max_delays_ns,0.943
goshawk_mfb-statsfix,period_ns,0.943
goshawk_mfb-statsfix,power_mw,23.1192
goshawk_mfb-statsfix,setup_slack_ns,0.059696
goshawk_mfb-statsfix,synth_cells,35359
goshawk_mfb-statsfix,timed_endpoints,28922
goshawk_mfb-statsfix,wire_length_um,600317
goshawk_mfb-swaphold,bench_frame_cycles,128
goshawk_mfb-swaphold,bench_latency_cycles,8
goshawk_mfb-swaphold,cell_area_um2,6326.8
goshawk_mfb-swaphold,core_area_um2,30024.9
goshawk_mfb-swaphold,die_area_um2,31431.4
goshawk_mfb-swaphold,excepted_endpoints,348
goshawk_mfb-swaphold,exceptions,12
goshawk_mfb-swaphold,hold_slack_ns,0.021889
goshawk_mfb-swaphold,max_delays_ns,0.943
goshawk_mfb-swaphold,period_ns,0.943
goshawk_mfb-swaphold,power_mw,23.1197
goshawk_mfb-swaphold,setup_slack_ns,0.059677
goshawk_mfb-swaphold,synth_cells,35224
goshawk_mfb-swaphold,timed_endpoints,28922
goshawk_mfb-swaphold,wire_length_um,600182
