source flow/flat_design.tcl

proc worst_paths {scene side count} {
    set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ranked [lmap end $ends {list [get_property $end slack] $end}]
    return [lmap pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $pair 1}]
}

set misses {}
set rows [list "flat timing at $corner, top netlist $top_stage, partitions 6_final, top parasitics $top_parasitics" \
    [format "%-9s %-5s %9s %11s %9s %12s %s" scene check wns tns 10th crossing "start>end levels"]]

foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$wns < 0} {
            lappend misses [format "%s %s %.1f ps" $name $check $wns]
        }
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]

        # the ten worst paths, each to its own endpoint
        set paths $out/paths_${name}_$check.txt
        file delete $paths
        set ends [worst_paths $scene $side 100]
        if {![llength $ends]} {
            error "flat timing: $name has no $check path"
        }
        foreach end [lrange $ends 0 9] {
            report_checks -scenes $scene -path_delay $side -to [get_property $end endpoint] \
                -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
        }

        # the worst hundred endpoints whose path starts in another level
        set crossing 0
        set pairs [dict create]
        foreach end $ends {
            set from [level_of [get_full_name [get_property $end startpoint]]]
            set to [level_of [get_full_name [get_property $end endpoint]]]
            if {$from ne $to} {
                incr crossing
                dict incr pairs "$from>$to"
            }
        }
        set tenth [get_property [lindex $ends end-[expr {max(0, [llength $ends] - 10)}]] slack]
        set counted [lsort -integer -decreasing -index 1 [lmap {pair count} $pairs {list $pair $count}]]
        lappend rows [format "%-9s %-5s %9.1f %11.1f %9.1f %5d of %-3d %s" $name $check $wns $tns $tenth $crossing [llength $ends] \
            [join [lmap item $counted {join $item " "}] ", "]]
    }
}
set summary [open $out/timing_$corner.txt w]
puts $summary [join $rows "\n"]
close $summary
puts [join $rows "\n"]

# flat timing closes only where every scene meets setup and hold
if {[llength $misses]} {
    error "flat timing: [join $misses {, }]"
}
