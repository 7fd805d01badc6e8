source flow/common.tcl
source flow/scenes.tcl

read_libraries SS
read_db $build/2_floorplan.odb
read_constraints func
bar_cells
set_layer_values

# global placement
global_placement -timing_driven -routability_driven -density 0.72
# the placer leaves region members where their loads draw them, so they are legalized into
# their regions before the chains are stitched and the repairs see their wires
detailed_placement

# scan chains by location; at the top only the scan inputs that no partition
# takes are its own, and the last of them holds the register port's flops
if {$level eq "sidx_top"} {
    set own {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] && ![llength [[$port getNet] getITerms]]} {
            lappend own $index
        }
    }
    set own [lsort -integer $own]
    set scan_ports [dict create clk [lrange $own 0 end-1] reg_clk [lindex $own end]]
}
source flow/scan_stitch.tcl

# slew, load and fanout repair, scan enable tree included. Sign-off holds the nets of the mode
# pins to the slew limits as if they switched, so their case analysis is lifted for this repair
estimate_parasitics -placement
unset_case_analysis [mode_pins]
repair_design
read_constraints func

# setup repair, so that placed timing shows the logic and the floorplan
if {[info exists repair_settings]} {
    set_opt_config {*}$repair_settings
}
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage 3_place
