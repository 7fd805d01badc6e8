source tools/eco_hooks.tcl

# sign-off counts an input's late budget from the late clock arrival at the reference register,
# where the layout tool counts it from an earlier one: on the composer's routed layout of fee4acc
# sign-off read beat_hold into ready at -0.1 ps where the ECO had left +0.7 ps. In the composer's
# ECO the late input budgets count from the late arrival at the reference register as numbers,
# so that the repair ranks the inputs as sign-off does; the early budgets stay as given
proc input_budgets_as_sign_off {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    set budgets {
        340 {beat_valid beat_data* beat_msg_*}
        428 {beat_hold beat_retire key_credit* alloc_root_valid* alloc_root_id* alloc_root_last}
        380 {bist_start bist_clear}
    }
    foreach mode {func bist free} {
        set_mode $mode
        set reference [lindex [at_mean_arrival clk] end]
        set late [get_property $reference arrival_max_rise]
        puts "eco: $mode late input budgets count from [get_full_name $reference] at $late"
        foreach {budget names} $budgets {
            set inputs [get_ports $names]
            unset_input_delay -max -clock [get_clocks clk] $inputs
            set_input_delay -clock clk -max -add_delay [expr {$budget + $late}] $inputs
        }
    }
    set_mode func
    report_checks -path_delay max -from [get_ports beat_hold] -digits 1 -format end
}

rename repair_eco repair_eco_common
proc repair_eco {rules report} {
    input_budgets_as_sign_off $rules
    repair_eco_common $rules $report
}
