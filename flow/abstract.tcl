source flow/common.tcl
set corner $::env(CORNER)

read_libraries $corner
set stage $::env(ABSTRACT_STAGE)
read_db $build/$stage.odb

# timing views come from constraints without driving cells, which would be counted into every arc
set constraints [open constraints/$level.sdc]
set text [read $constraints]
close $constraints
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
set abstract_sdc [open $build/abstract.sdc w]
puts $abstract_sdc [join $kept "\n"]
close $abstract_sdc

# the routed wires, which the layout tool's timer takes only through SPEF, and then the
# constraints, whose port budgets count from the routed tree's mean arrival. A placed
# layout has estimated wires and ideal clocks
set_layer_values
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
if {$stage eq "6_final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${level}_$corner.spef
    read_spef $build/${level}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $build/abstract.sdc
    set_propagated_clock [all_clocks]

    # the mean arrival at the registers, which the port budgets count from, for the top's feed of the clk pin
    if {$corner eq "SS"} {
        set record [open $build/${level}_insertion.txt w]
        puts $record [format %.1f [mean_clock_arrival clk]]
        close $record
    }
} else {
    file delete -force $build/${level}_insertion.txt
    read_sdc $build/abstract.sdc
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
