name,figure,value
sidx_composer,bench_cycles,4915
sidx_composer,bench_keys_per_lane_cycle,1.0003
sidx_composer,bench_latency_cycles,17
sidx_composer,cell_area_um2,10251.7
sidx_composer,core_area_um2,18825.3
sidx_composer,die_area_um2,19722.8
sidx_composer,excepted_endpoints,166
sidx_composer,exceptions,8
sidx_composer,hold_slack_ns,0.004492
sidx_composer,max_delays_ns,0.22
sidx_composer,period_ns,0.6779
sidx_composer,power_mw,47.2431
sidx_composer,setup_slack_ns,0.000586
sidx_composer,synth_cells,51313
sidx_composer,timed_endpoints,83521
sidx_composer,wire_length_um,579017
sidx_slice,bench_cycles,4915
sidx_slice,bench_keys_per_lane_cycle,1.0003
sidx_slice,bench_latency_cycles,17
sidx_slice,cell_area_um2,10481.3
sidx_slice,core_area_um2,43308.1
sidx_slice,die_area_um2,44217.9
sidx_slice,excepted_endpoints,134
sidx_slice,exceptions,8
sidx_slice,hold_slack_ns,0.008141
sidx_slice,max_delays_ns,0.22
sidx_slice,period_ns,0.6779
sidx_slice,power_mw,52.8818
sidx_slice,setup_slack_ns,0.009565
sidx_slice,synth_cells,56795
sidx_slice,timed_endpoints,79320
sidx_slice,wire_length_um,871317
sidx_top,bench_cycles,4915
sidx_top,bench_keys_per_lane_cycle,1.0003
sidx_top,bench_latency_cycles,17
sidx_top,cell_area_um2,7792.38
sidx_top,core_area_um2,239756
sidx_top,die_area_um2,241881
sidx_top,excepted_endpoints,911
sidx_top,exceptions,21
sidx_top,hold_slack_ns,0.010772
sidx_top,max_delays_ns,14.4916
sidx_top,period_ns,0.6779
sidx_top,power_mw,276.235
sidx_top,setup_slack_ns,0.004895
sidx_top,synth_cells,28580
sidx_top,timed_endpoints,72256
sidx_top,wire_length_um,560516
