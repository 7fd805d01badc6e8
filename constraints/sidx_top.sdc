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

# register port clock
if {$mode eq "shift"} {
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_clock_uncertainty -setup 150 [get_clocks reg_clk]
} else {
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    set_clock_uncertainty -setup 120 [get_clocks reg_clk]
}
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
set bist_pins [get_pins {u_composer/bist_mode u_slice0/bist_mode u_slice1/bist_mode u_slice2/bist_mode u_slice3/bist_mode}]
if {$mode eq "bist"} {
    # the bist side of every sram multiplexer in the partitions is timed
    set_case_analysis 1 $bist_pins
} else {
    # the functional side of every sram multiplexer in the partitions is timed
    set_case_analysis 0 $bist_pins
}
if {$mode eq "shift"} {
    # scan flops shift, and clock gates are held open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan flops capture their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {res_* reg_ack reg_rdata* scan_out*}]
# the library limit, which ports lack
set_max_transition 320 [all_outputs]
# beat_ready drives the feed receive unit beside the west edge, and in shift takes the common load
if {$mode eq "shift"} {
    set_load 5 [get_ports beat_ready]
} else {
    set_load 2 [get_ports beat_ready]
}

set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
if {$mode eq "shift"} {
    set beat_budget 2000
    set result_budget 2000
} else {
    set beat_budget 240
    set result_budget 340
}

# beats on the west edge
set_input_delay {*}$core -max $beat_budget [get_ports {beat_valid beat_data* beat_msg_*}]
set_input_delay {*}$core -min 0 [get_ports {beat_valid beat_data* beat_msg_*}]
set_output_delay {*}$core -max $beat_budget [get_ports beat_ready]
set_output_delay {*}$core -min 0 [get_ports beat_ready]

# results on the east edge
set_output_delay {*}$core -max $result_budget [get_ports {res_*}]
set_output_delay {*}$core -min 0 [get_ports {res_*}]

# register port on the south edge
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# register port into the core
# the request level is caught by the first flop of a two-flop synchronizer
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_regs.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regs.u_request_sync.stage1*/D}]
# write, address and data are loaded with the request and held until the acknowledge returns, and
# the core reads them two clk edges after the synchronizer's first flop has caught the request
set_max_delay 1355.8 -ignore_clock_latency -from [get_cells {u_reg_port.request_*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_reg_port.request_*}] -to [get_clocks clk]

# core back to the register port
# the acknowledge level is caught by the first flop of a two-flop synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_reg_port.u_acknowledge_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_reg_port.u_acknowledge_sync.stage1*/D}]
# read data is loaded with the acknowledge and changes only at the core's next access, which
# waits for the request to fall. The register port takes it two reg_clk edges after the
# synchronizer's first flop has caught the acknowledge, and from the reset notice until the
# synchronizer has been cleared after the core reset it takes none
set_max_delay 8000 -ignore_clock_latency -from [get_cells {u_regs.read_data*}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells {u_regs.read_data*}] -to [get_clocks reg_clk]

# the reset notice level is caught by the first flop of a two-flop synchronizer. The register
# port must hold it three reg_clk periods after it rises, within the 21 cycles before the core
# reset acts, so its wire is bounded to a core cycle
set_max_delay 677.9 -ignore_clock_latency -from [get_cells {reset_notice*}] -to [get_pins {u_reg_port.u_notice_sync.stage1*/D}]
set_false_path -hold -from [get_cells {reset_notice*}] -to [get_pins {u_reg_port.u_notice_sync.stage1*/D}]

# resets
# rst_n is asynchronous at the pin and feeds only the core reset's synchronizer, so its wire is
# bounded to a core cycle and its hold check is dropped
set_max_delay 677.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# a partition bounds the path from its rst_n pin to its own synchronizer to 220 ps, so where the
# partitions are timed by their views the top delivers the delayed reset to their pins within the
# rest of the cycle; flat timing covers the whole path
if {[llength [get_lib_cells -quiet */sidx_slice]]} {
    set_max_delay 457.9 -ignore_clock_latency -from [get_cells {partition_rst_n*}] -to [get_pins {u_composer/rst_n u_slice*/rst_n}]
}
# reg_rst_n is asynchronous at the pin and feeds only the register port's reset synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# scan on the south edge
# every chain is clocked by clk but the top's last one, which holds the register port's flops
set last_chain [expr {[llength [get_ports {scan_in*}]] - 1}]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$register -max 2000 [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$register -max 2000 [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$last_chain\]"]
if {$mode ne "shift"} {
    # the 2 ns scan budget is meant for the 5 ns shift clock, and a scan input reaches
    # only scan pins of flops, whose data is not taken while scan_en is low
    set_false_path -from [get_ports {scan_in*}]
    # the last flop of each chain is functional, and its scan output is observed only in shift
    set_false_path -to [get_ports {scan_out*}]
}
