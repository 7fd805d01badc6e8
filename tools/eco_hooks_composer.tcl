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

# The stage 2 offset registers drive some 40 loads each, and on the layout of b8d7d82 their slow
# edges left paths into the beat FIFO's head 5.6 ps short in the layout tool's timer, which the
# composer's timing view then gives the top as its minimum period. The repair would not split such
# a net, so a buffer takes every load but those on the register paths within the margin
proc split_launch_fanout {limit margin} {
    set_mode func
    set kept [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 50 -slack_max $margin] {
        set output [get_property $end startpoint]
        if {[get_property [$end pin] is_port] || [get_property $output is_port]} {
            continue
        }
        set pins [[$end path] pins]
        set load [lindex $pins [expr {[lsearch -exact $pins $output] - 1}]]
        dict lappend kept [get_full_name $output] [get_full_name $load]
    }
    set count 0
    dict for {output loads} $kept {
        set net [get_nets -of_objects [get_pins $output]]
        set others [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $others] <= $limit} {
            continue
        }
        set others [lmap pin $others {get_full_name $pin}]
        foreach load [lsort -unique $loads] {
            set others [lsearch -all -inline -not -exact $others $load]
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $others] -buffer_name fanout_split -net_name fanout_split
        incr count
    }
    puts "eco: [dict size $kept] register outputs on failing paths, $count split"
    detailed_placement
}

rename repair_eco repair_eco_common
proc repair_eco {rules report} {
    output_budgets_late $rules
    input_budgets_tightened 10
    split_launch_fanout 20 5.0
    repair_eco_common $rules $report
}
