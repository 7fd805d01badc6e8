source flow/common.tcl
set corner $::env(CORNER)
set layout $::env(HANDOFF_FROM)/$level
set out build/handoff/$level
set work build/handoff/work/$level

read_libraries $corner
read_db $layout/6_final.odb

# the kit's extraction rules hold one process corner, so the slow corner's session extracts
# the single SPEF and the others time on it
set_layer_values
set spef $out/$level.spef
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# timing views from the functional constraints without driving cells, which would be counted
# into every arc
set constraints [open constraints/$level.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_sdc [open $work/views.sdc w]
puts $view_sdc [join $kept "\n"]
close $view_sdc

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $work/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
