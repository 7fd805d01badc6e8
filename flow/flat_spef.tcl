source flow/common.tcl
set stage $::env(STAGE)
set out build/flat
file mkdir $out

# the estimate's SPEF takes its units from the libraries read, so they are read at every level
read_libraries SS
read_db $build/$stage.odb

# a routed level is extracted. A top without routes gets the placement estimate, with its clock nets
# priced as clock wires once the constraints name the clock. It counts no detour and no coupling
set spef $out/${level}_$stage.spef
if {$stage in {5_route 6_final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.part
} else {
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    set_layer_values
    estimate_parasitics -placement -spef_file $spef.part
}
file rename -force $spef.part $spef
