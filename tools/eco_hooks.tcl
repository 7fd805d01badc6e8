# the ECO stage takes further rounds of repair on extracted routes, and any round that gains.
# Slew is repaired with 10% of the limit in hand, since sign-off read 345 ps on the routed
# composer where the layout tool's own extraction found no pin over 320 ps. Setup aims 10 ps
# past zero, since sign-off read the composer's bist_clear path at -7.5 ps where this
# extraction had -2.7 ps
proc repair_eco {rules report} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $report] -hold_margin 10 \
        -setup_margin 10 -design_args [list -slew_margin 10 -cap_margin 10] -more_rounds -all_gains
}
