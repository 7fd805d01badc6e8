# the tree builder spends skew on setup unless it is bounded. At 30 ps it built the slice's
# tree 109 ps and the composer's 33 ps deeper, and the composer's registers spread as far as at 45 ps
set tree_options {-max_skew 45}

# setup repair goes on past the worst end, where that end cannot be met
set repair_settings {-close_reachable 1}

# repair on extracted routes, which the layout tool routes and extracts again itself. Its own
# extraction read hold 2 ps better than sign-off's, hence the margin of 10 ps
proc repair_routed {rules report} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $report] -hold_margin 10
}
