source flow/common.tcl

read_libraries {SS FF}
read_db $build/4_cts.odb
read_constraints func
bar_cells
set_layer_values
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter 64
check_antennas
save_stage 5_route
