source flow/common.tcl
set mode $::env(MODE)
set out build/handoff/$level

read_libraries SS
read_db $::env(HANDOFF_FROM)/$level/6_final.odb
read_spef $out/$level.spef

# the port budgets count from the routed tree's mean arrival at the slow corner
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${level}_$mode.sdc
