source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

# hold is timed at the fast corner too once the tree is built
set clocked [expr {$stage ne "3_place"}]
if {$clocked} {
    read_libraries {SS FF}
} else {
    read_libraries SS
}
read_db $build/$stage.odb

# port budgets count from the tree's mean arrival once the tree is built
if {$clocked} {
    set ::clock_tree_built 1
}
read_constraints $mode
if {$clocked} {
    set_propagated_clock [all_clocks]
}
set_layer_values
if {$stage in {5_route 6_final}} {
    # extracted wires reach timing through a parasitics file
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${stage}_$mode.spef
    read_spef $build/${stage}_$mode.spef
} else {
    estimate_parasitics -placement
}

set report $build/${stage}_timing_$mode.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$level $stage $mode: setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]], hold wns [format %.1f [sta::worst_slack -min]]"
report_worst_slack -max
report_tns
report_worst_slack -min

# constraint gaps
set setup_report $build/${stage}_setup_$mode.txt
check_setup -verbose > $setup_report

# check_setup also lists endpoints that only a set_max_delay from an unclocked port times, and
# inputs that drive nothing, so those are written apart for the flow check
set gaps [open $setup_report]
set listed [split [read $gaps] "\n"]
close $gaps
set bounded [open $build/${stage}_bounded_$mode.txt w]
set section ""
foreach line $listed {
    if {[regexp {^Warning: There \S+ \d+ (.*)\.$} $line -> section]} {
        continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^  (\S+)$} $line -> name]} {
        set escaped [string map {[ \\[ ] \\]} $name]
        set endpoint [get_pins -quiet $escaped]
        if {![llength $endpoint]} {
            set endpoint [get_ports -quiet $escaped]
        }
        if {![llength $endpoint]} {
            continue
        }
        # an input that the level does not read drives no pin, so it is no endpoint
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            puts $bounded "$name unloaded"
            continue
        }
        set slack [get_property $endpoint slack_max]
        if {[string is double -strict $slack] && $slack < 1e29} {
            puts $bounded "$name $slack"
        }
    }
}
close $bounded
