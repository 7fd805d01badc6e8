source flow/common.tcl
source flow/scenes.tcl

if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

read_libraries SS
read_libraries FF
read_db $build/5_route.odb
set ::clock_tree_built 1
read_scenes
bar_cells
set_layer_values
set_propagated_clock [all_clocks]
if {[info exists repair_settings]} {
    set_opt_config {*}$repair_settings
}

# logic that repair rebuilt onto an input port's net gets a buffer of its own again, since
# sign-off asks for one at each port that switches (req_type[1] of the slice lost it)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk scan_en bist_mode} || $net eq "NULL"} {
        continue
    }
    set loads {}
    foreach load [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    if {[llength $loads]} {
        puts "port [$port getName] meets logic, buffered again"
        set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name port_buffer -net_name port_buffer]
    }
}
detailed_placement

# the last setup, hold and limit violations, repaired on the extracted routes in rounds that
# route and extract again, where the tools give a way to
if {[info commands repair_eco] ne ""} {
    repair_eco $platform/rcx_patterns.rules $build/6_eco_drc.rpt
}

# plain fillers in every gap, of both threshold voltages, since decap cells placed after routing
# can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 6_final
