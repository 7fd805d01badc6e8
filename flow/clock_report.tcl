set modes func
source flow/flat_design.tcl

# clock pins of the rising-edge registers of clk and reg_clk, by level. Clock gates and srams are
# no leaves of the register tree and are left out
set arrivals [dict create]
foreach clock {clk reg_clk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "clock report: $name has no arrival of $clock"
        }
        dict lappend arrivals [list $clock [level_of $name]] [expr {($early + $late) / 2}]
    }
}
if {![llength [dict filter $arrivals key {clk *}]]} {
    error "clock report: clk reaches no register"
}

proc statistics {times} {
    set sorted [lsort -real $times]
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]
}

set rows [list "clock arrival at register clock pins at $corner in func, rising edge, midway between early and late (ps)" \
    "top netlist $top_stage, partitions 6_final, top parasitics $top_parasitics" "" \
    [format "%-8s %-11s %9s %7s %7s %7s %7s %9s" clock level registers mean min max spread "from top"]]
foreach clock {clk reg_clk} {
    set levels [dict create]
    dict for {key times} [dict filter $arrivals key [list $clock *]] {
        dict set levels [lindex $key 1] $times
    }
    if {![dict size $levels]} {
        continue
    }
    set top_mean ""
    if {[dict exists $levels sidx_top]} {
        set top_mean [lindex [statistics [dict get $levels sidx_top]] 1]
    }
    set means {}
    foreach level [lsort [dict keys $levels]] {
        lassign [statistics [dict get $levels $level]] count mean low high
        lappend means $mean
        set offset [expr {$top_mean eq "" ? "-" : [format %.1f [expr {$mean - $top_mean}]]}]
        lappend rows [format "%-8s %-11s %9d %7.1f %7.1f %7.1f %7.1f %9s" $clock $level $count $mean $low $high [expr {$high - $low}] $offset]
    }
    lassign [statistics [concat {*}[dict values $levels]]] count mean low high
    lappend rows [format "%-8s %-11s %9d %7.1f %7.1f %7.1f %7.1f %9s" $clock all $count $mean $low $high [expr {$high - $low}] ""]
    lappend rows [format "%-8s skew between the levels' means %.1f ps, between any two registers %.1f ps" $clock \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [expr {$high - $low}]]
}
set report [open $out/clock_$corner.txt w]
puts $report [join $rows "\n"]
close $report
puts [join $rows "\n"]
