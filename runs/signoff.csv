name,figure,value
sidx_composer,bench_cycles,3581
sidx_composer,bench_keys_per_lane_cycle,1
sidx_composer,bench_latency_cycles,16
sidx_composer,cell_area_um2,11816.1
sidx_composer,core_area_um2,21377.8
sidx_composer,die_area_um2,22557
sidx_composer,excepted_endpoints,166
sidx_composer,exceptions,8
sidx_composer,hold_slack_ns,0.008575
sidx_composer,max_delays_ns,0.22
sidx_composer,period_ns,0.6779
sidx_composer,power_mw,65.2808
sidx_composer,setup_slack_ns,-0.084733
sidx_composer,synth_cells,58079
sidx_composer,timed_endpoints,92704
sidx_composer,wire_length_um,815790
