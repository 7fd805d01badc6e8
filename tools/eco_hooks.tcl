# sign-off counts an output's late budget from the late clock arrival at the reference register,
# with no reconvergence credit, where the layout tool counts it from the early arrival with that
# credit: on the slice's routed layout of f383a15 the tool read rsp_id[8] at -37.0 ps and sign-off at
# +6.0 ps. In the slice's ECO the late output budgets count from the late arrival at the reference
# register as a number, so that the repair ranks the outputs as sign-off does; the early budgets
# stay as the constraints give them. The composer's signed-off layout was made without this
proc port_budgets_as_sign_off {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    set outputs [get_ports {rsp_* req_credit* alloc_ret_* bist_done bist_fail bist_ready stat_*}]
    foreach mode {func bist free} {
        set_mode $mode
        set reference [lindex [at_mean_arrival clk] end]
        set late [get_property $reference arrival_max_rise]
        puts "eco: $mode late output budgets count from [get_full_name $reference] at $late"
        unset_output_delay -max -clock [get_clocks clk] $outputs
        set_output_delay -clock clk -max -add_delay [expr {478.0 - $late}] $outputs
    }
    set_mode func
    report_checks -path_delay max -to [get_ports {rsp_id[8]}] -digits 1 -format end
    report_checks -path_delay min -to [get_ports {rsp_id[8]}] -digits 1 -format end
}
proc repair_eco {rules report} {
    global level
    if {$level eq "sidx_slice"} {
        port_budgets_as_sign_off $rules
    }
    repair_routed_timing -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $report] -hold_margin 10 \
        -setup_margin 10 -design_args [list -slew_margin 10 -cap_margin 10] -more_rounds -all_gains
}
