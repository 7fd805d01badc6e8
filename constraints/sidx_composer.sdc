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
# the sram view is typical only, so it takes 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# beats from the west edge. The top's 240 ps and its port buffer and wire (46 ps) come on top of
# the clock derates between the top's registers and the composer's, so beats arrive as late as 340 ps
set_input_delay {*}$outside -max 340 [get_ports {beat_valid beat_data* beat_msg_*}]
set_input_delay {*}$outside -min 0 [get_ports {beat_valid beat_data* beat_msg_*}]
set_output_delay {*}$outside -max 280 [get_ports beat_ready]
set_output_delay {*}$outside -min 0 [get_ports beat_ready]

# beat flow control from the reorder buffer. Every input from the spine comes from a register of
# the top and reached the composer's pin at least 17 ps after the mean arrival at the fast corner
# (routed top of 2315f91), so 10 ps are counted
set_input_delay {*}$outside -max 428 [get_ports {beat_hold beat_retire}]
set_input_delay {*}$outside -min 10 [get_ports {beat_hold beat_retire}]

# keys and beat descriptors to the spine
set keys [get_ports {key_beat_* key_valid* key_tag* key_type* key_pass* key_hit* key_id* key_uid* key_expiry* key_strike* key_put* key_sbank* key_srow*}]
set_output_delay {*}$outside -max 478 $keys
set_output_delay {*}$outside -min 0 $keys
set_input_delay {*}$outside -max 428 [get_ports {key_credit*}]
set_input_delay {*}$outside -min 10 [get_ports {key_credit*}]

# underlying ids from the allocator
set_input_delay {*}$outside -max 428 [get_ports {alloc_root_valid* alloc_root_id* alloc_root_last}]
set_input_delay {*}$outside -min 10 [get_ports {alloc_root_valid* alloc_root_id* alloc_root_last}]
set_output_delay {*}$outside -max 478 [get_ports {alloc_root_taken*}]
set_output_delay {*}$outside -min 0 [get_ports {alloc_root_taken*}]

# bist control and status
# the top launches these from registers beside the composer, which reached its pins 271 ps after
# the mean arrival at the latest (routed top of 2315f91), so 380 ps leave it room
set_input_delay {*}$outside -max 380 [get_ports {bist_start bist_clear}]
set_input_delay {*}$outside -min 10 [get_ports {bist_start bist_clear}]
set_output_delay {*}$outside -max 478 [get_ports {bist_done bist_fail bist_ready bist_idle}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail bist_ready bist_idle}]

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
