source flow/common.tcl

read_libraries SS
read_verilog $build/synth.v
link_design $level
read_constraints func
bar_cells

# outline, macros and pins of the level
source flow/floorplan_$level.tcl
set_layer_values

# scan flops in place of plain ones
source flow/scan_swap.tcl

# taps
source flow/taps.tcl

# power grid
if {$level eq "sidx_top"} {
    source flow/pdn_top.tcl
} else {
    source flow/pdn_partition.tcl
}

report_design_area
save_stage 2_floorplan
