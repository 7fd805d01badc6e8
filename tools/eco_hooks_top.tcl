source tools/eco_hooks.tcl

# sign-off reads the clock feeds to the partitions' clk pins slower than the layout tool does. On the
# top's routed layout of 7eeb86b, the feed from the clock split to u_slice3/clk took 341.9 ps in
# sign-off and 314.7 ps in the tool, and to u_composer/clk 321.0 and 305.5 ps, while the top's own
# register tree differs by under 2 %. Paths out of the partitions then missed setup in sign-off
# (-4.0 ps from u_slice3/rsp_id[9] into u_rob.landed_result[54]) where the tool read +10.2 ps, above
# the ECO's aim, so the ECO left them. The top's ECO repairs with the late delays of the feeds' cells
# and nets scaled by 1.08, which moves the tool's late arrival at u_slice3/clk from 346.6 to 355.6 ps
# (the tool scales only part of each stage) and that path to +1.3 ps; early delays stay as extracted
proc feeds_as_sign_off {factor} {
    set cells [get_cells {*_clock_feed* *_clock_level*}]
    set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    puts "eco: late delays of [llength $cells] feed cells and [llength $nets] feed nets scaled by $factor"
    foreach mode {func bist shift free} {
        set_mode $mode
        set_timing_derate -late -clock -cell_delay $factor $cells
        set_timing_derate -late -clock -net_delay $factor $nets
    }
    set_mode func
}

# sign-off counts the beat inputs' late budget from the late clock arrival at the reference register,
# where the layout tool counts it from the mean: on the top's layout of 9445743 sign-off read
# beat_data[471] into the composer's pin at -4.5 ps where the tool read the top at +4.3 ps. The
# top's ECO repairs the beat inputs against a late budget 10 ps tighter, from the same reference
proc beat_budgets_tightened {margin} {
    set inputs [get_ports {beat_valid beat_data* beat_msg_*}]
    foreach mode {func bist free} {
        set_mode $mode
        unset_input_delay -max -clock [get_clocks clk] $inputs
        set_input_delay {*}[at_mean_arrival clk] -max -add_delay [expr {240 + $margin}] $inputs
    }
    set_mode func
    report_checks -path_delay max -from [get_ports {beat_data[471]}] -digits 1 -format end
}

rename repair_eco repair_eco_common
proc repair_eco {rules report} {
    feeds_as_sign_off 1.08
    extract_parasitics -for_timing -ext_model_file $rules
    beat_budgets_tightened 10
    report_checks -path_delay max -through [get_pins {u_slice3/rsp_id[9]}] -digits 1
    repair_eco_common $rules $report
}
