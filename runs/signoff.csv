name,figure,value
sidx_composer,bench_cycles,3581
sidx_composer,bench_keys_per_lane_cycle,1
sidx_composer,bench_latency_cycles,16
sidx_composer,cell_area_um2,11244.2
sidx_composer,core_area_um2,21377.8
sidx_composer,die_area_um2,22557
sidx_composer,excepted_endpoints,166
sidx_composer,exceptions,8
sidx_composer,hold_slack_ns,0.006148
sidx_composer,max_delays_ns,0.22
sidx_composer,period_ns,0.6779
sidx_composer,setup_slack_ns,-0.06611
sidx_composer,synth_cells,55622
sidx_composer,timed_endpoints,92707
sidx_composer,wire_length_um,811888
