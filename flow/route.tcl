source flow/common.tcl
source flow/scenes.tcl

read_libraries SS
read_libraries FF
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_scenes
bar_cells
set_layer_values
set_propagated_clock [all_clocks]
if {[info exists repair_settings]} {
    set_opt_config {*}$repair_settings
}

# global route. About 1,575 nets cross the 44.8 um wide strip at the foot of the upper macro
# stack, where 1,621 tracks run. Stopped on its first estimate the route fails there, and it
# closes in the rounds after it, so it is allowed to go on and its report is read instead
set congestion_report $build/5_route_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global route overflows, see $congestion_report"
}

# repair on the global routes, in every mode at once, with the port budgets counted from the routed tree
estimate_parasitics -global_routing
read_scenes
report_scenes
global_route -start_incremental -allow_congestion -congestion_iterations 100
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
# what the repair added is left to the detailed route, whose violations the flow check counts
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "global route after repair overflows, see $congestion_report"
}
estimate_parasitics -global_routing
read_scenes
report_scenes
save_stage 5_1_global_route

# ASAP7 has no antenna rules, so the check is kept and nothing is repaired
check_antennas

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter 64

# repair on the extracted routes, where the tools give a way to. Extraction refuses a layout
# with shorts, so a route that has not closed is saved unrepaired
set violations 0
if {[file exists $build/5_route_drc.rpt]} {
    set drc [open $build/5_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
if {[info commands repair_routed] ne "" && $violations == 0} {
    repair_routed $platform/rcx_patterns.rules $build/5_route_drc.rpt
}
save_stage 5_route
