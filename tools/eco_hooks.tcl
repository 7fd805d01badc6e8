# the ECO stage takes further rounds of repair on extracted routes, and any round that gains
proc repair_eco {rules report} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $report] -hold_margin 10 \
        -more_rounds -all_gains
}
