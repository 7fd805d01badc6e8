source tools/eco_hooks.tcl

# sign-off counts an input's late budget from the late clock arrival at the reference register,
# where the layout tool counts it from the mean: on the composer's routed layout of fee4acc
# sign-off read beat_hold into ready at -0.1 ps where the tool read +2.6 ps after the ECO. The
# composer's ECO repairs against late input budgets 10 ps tighter than the constraints', from the
# same reference register, and the early budgets stay as given
proc input_budgets_tightened {margin} {
    set budgets {
        340 {beat_valid beat_data* beat_msg_*}
        428 {beat_hold beat_retire key_credit* alloc_root_valid* alloc_root_id* alloc_root_last}
        380 {bist_start bist_clear}
    }
    foreach mode {func bist free} {
        set_mode $mode
        set outside [at_mean_arrival clk]
        foreach {budget names} $budgets {
            set inputs [get_ports $names]
            unset_input_delay -max -clock [get_clocks clk] $inputs
            set_input_delay {*}$outside -max -add_delay [expr {$budget + $margin}] $inputs
        }
    }
    set_mode func
    report_checks -path_delay max -from [get_ports beat_hold] -digits 1 -format end
}

# On the layout of 3255c05 the key outputs read up to 15 ps worse in the layout tool than in
# sign-off, and the repair spent its rounds on them and gave up, which left a stage 2 path into the
# beat FIFO 1.6 ps short in sign-off. The late output budgets therefore count from the late arrival
# at the reference register, as in the slice's ECO
proc output_budgets_late {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    set outputs [get_ports {key_* alloc_root_taken* bist_done bist_fail bist_ready bist_idle stat_*}]
    foreach mode {func bist free} {
        set_mode $mode
        set late [get_property [lindex [at_mean_arrival clk] end] arrival_max_rise]
        unset_output_delay -max -clock [get_clocks clk] $outputs
        set_output_delay -clock clk -max -add_delay [expr {478.0 - $late}] $outputs
    }
    set_mode func
    report_checks -path_delay max -to [get_ports {key_beat_seq[32]}] -digits 1 -format end
}

rename repair_eco repair_eco_common
proc repair_eco {rules report} {
    output_budgets_late $rules
    input_budgets_tightened 10
    repair_eco_common $rules $report
}
