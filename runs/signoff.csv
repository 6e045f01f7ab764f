name,figure,value
dinuba_vie,bench_cycles,66074
dinuba_vie,bench_full_view_pixels_per_cycle,0.958
dinuba_vie,bench_latency_cycles,28
dinuba_vie,bench_miss_delay_cycles,135
dinuba_vie,bench_pixels_per_cycle,0.986
dinuba_vie,cell_area_um2,11205.5
dinuba_vie,core_area_um2,25913.9
dinuba_vie,die_area_um2,27336.5
dinuba_vie,excepted_endpoints,1340
dinuba_vie,exceptions,15
dinuba_vie,hold_slack_ns,0.00607
dinuba_vie,max_delays_ns,1.8
dinuba_vie,period_ns,1
dinuba_vie,power_mw,68.9676
dinuba_vie,setup_slack_ns,0.015494
dinuba_vie,synth_cells,77677
dinuba_vie,timed_endpoints,42202
dinuba_vie,wire_length_um,368370
dinuba_vie_clip,bench_cycles,66074
dinuba_vie_clip,bench_full_view_pixels_per_cycle,0.958
dinuba_vie_clip,bench_latency_cycles,28
dinuba_vie_clip,bench_miss_delay_cycles,135
dinuba_vie_clip,bench_pixels_per_cycle,0.986
dinuba_vie_clip,cell_area_um2,11207.5
dinuba_vie_clip,core_area_um2,25913.9
dinuba_vie_clip,die_area_um2,27336.5
dinuba_vie_clip,excepted_endpoints,1340
dinuba_vie_clip,exceptions,15
dinuba_vie_clip,hold_slack_ns,0.00607
dinuba_vie_clip,max_delays_ns,1.8
dinuba_vie_clip,period_ns,1
dinuba_vie_clip,power_mw,68.9706
dinuba_vie_clip,setup_slack_ns,0.015494
dinuba_vie_clip,synth_cells,78327
dinuba_vie_clip,timed_endpoints,42202
dinuba_vie_clip,wire_length_um,368842
dinuba_vie_fix,bench_cycles,66074
dinuba_vie_fix,bench_full_view_pixels_per_cycle,0.958
dinuba_vie_fix,bench_latency_cycles,28
dinuba_vie_fix,bench_miss_delay_cycles,135
dinuba_vie_fix,bench_pixels_per_cycle,0.986
dinuba_vie_fix,cell_area_um2,11220
dinuba_vie_fix,core_area_um2,25913.9
dinuba_vie_fix,die_area_um2,27336.5
dinuba_vie_fix,excepted_endpoints,1340
dinuba_vie_fix,exceptions,15
dinuba_vie_fix,hold_slack_ns,0.005453
dinuba_vie_fix,max_delays_ns,1.8
dinuba_vie_fix,period_ns,1
dinuba_vie_fix,power_mw,69.1139
dinuba_vie_fix,setup_slack_ns,0.013158
dinuba_vie_fix,synth_cells,77840
dinuba_vie_fix,timed_endpoints,42214
dinuba_vie_fix,wire_length_um,370485
