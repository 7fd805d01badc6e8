source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
    error "SIGNOFF_MODE is $mode, not func, bist or shift"
}

# core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
    set_clock_uncertainty -setup 150 [get_clocks clk]
} else {
    create_clock -name clk -period 677.9 [get_ports clk]
    set_clock_uncertainty -setup 20.4 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram views are typical only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# mode pins
if {$mode eq "bist"} {
    # the bist side of every sram multiplexer is timed, the functional side is held off
    set_case_analysis 1 [get_ports bist_mode]
} else {
    # the functional side of every sram multiplexer is timed
    set_case_analysis 0 [get_ports bist_mode]
}
if {$mode eq "shift"} {
    # scan flops shift, and clock gates are held open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan flops capture their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# the library limit, which ports lack, so that repairs keep the pins to the partition edge within it
set_max_transition 320 [all_outputs]

set outside [at_mean_arrival clk]

# requests from the crossbar register
set requests [get_ports {req_valid* req_tag* req_type* req_pass* req_hit* req_id* req_uid* req_expiry* req_strike* req_put* req_sbank* req_srow*}]
set_input_delay {*}$outside -max 428 $requests
# the crossbar register's clock-to-output and its wire down the spine reach every slice pin at
# least 14 ps after the mean arrival at the fast corner (routed top of 2315f91), so 10 ps are counted
set_input_delay {*}$outside -min 10 $requests

# results, credits and returned ids to the spine
set_output_delay {*}$outside -max 478 [get_ports {rsp_* req_credit* alloc_ret_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_* req_credit* alloc_ret_*}]

# bist control and status
set_input_delay {*}$outside -max 428 [get_ports {bist_start bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_start bist_clear}]
set_output_delay {*}$outside -max 478 [get_ports {bist_done bist_fail bist_ready}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail bist_ready}]

# counter events
set_output_delay {*}$outside -max 478 [get_ports {stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {stat_*}]

# reset
# rst_n is asynchronous at the pin and only feeds the reset synchronizer, so its
# wire is bounded to a third of the cycle and its hold check is dropped
set_max_delay 220 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 2500 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
if {$mode ne "shift"} {
    # the scan budget is meant for the 5 ns shift clock, and a scan input reaches
    # only scan pins of flops, whose data is not taken while scan_en is low
    set_false_path -from [get_ports {scan_in*}]
    # the last flop of each chain is functional, and its scan output is observed only in shift
    set_false_path -to [get_ports {scan_out*}]
}
