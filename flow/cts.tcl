source flow/common.tcl

read_libraries {SS FF}
read_db $build/3_place.odb
read_constraints func
bar_cells
set_layer_values

# srams come off the clock while the tree is built, so the builder does not give them a tree of their own
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# tree on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable {*}$tree_options

# each sram hangs on the leaf that clocks its read register's clock gate
foreach inst $srams {
    regsub {\.u_ram$} [$inst getName] {} wrapper
    set gate [$block findInst $wrapper.u_read_gate.u_icg]
    if {$gate eq "NULL"} {
        error "no read register clock gate beside [$inst getName]"
    }
    [$inst findITerm clk] connect [[$gate findITerm CLK] getNet]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# port budgets now count from the tree's mean arrival
read_constraints func
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_cts
