source tools/eco_hooks.tcl

# sign-off reads the clock feeds to the partitions' clk pins slower than the layout tool does. On the
# top's routed layout of 7eeb86b, the feed from the clock split to u_slice3/clk took 341.9 ps in
# sign-off and 314.7 ps in the tool, and to u_composer/clk 321.0 and 305.5 ps, while the top's own
# register tree differs by under 2 %. Paths out of the partitions then missed setup in sign-off
# (-4.0 ps from u_slice3/rsp_id[9] into u_rob.landed_result[54]) where the tool read +10.2 ps, above
# the ECO's aim, so the ECO left them. The top's ECO repairs with the late delays of the feeds' cells
# and nets scaled by 1.08, which moves the tool's late arrival at u_slice3/clk from 346.6 to 355.6 ps
# (the tool scales only part of each stage) and that path to +1.3 ps; early delays stay as extracted
proc feeds_as_sign_off {factor} {
    set cells [get_cells {*_clock_feed* *_clock_level*}]
    set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    puts "eco: late delays of [llength $cells] feed cells and [llength $nets] feed nets scaled by $factor"
    foreach mode {func bist shift free} {
        set_mode $mode
        set_timing_derate -late -clock -cell_delay $factor $cells
        set_timing_derate -late -clock -net_delay $factor $nets
    }
    set_mode func
}

# sign-off counts the beat inputs' late budget from the late clock arrival at the reference register,
# where the layout tool counts it from the mean: on the top's layout of 9445743 sign-off read
# beat_data[471] into the composer's pin at -4.5 ps where the tool read the top at +4.3 ps. The
# top's ECO repairs the beat inputs against a late budget 10 ps tighter, from the same reference
proc beat_budgets_tightened {margin} {
    set inputs [get_ports {beat_valid beat_data* beat_msg_*}]
    foreach mode {func bist free} {
        set_mode $mode
        unset_input_delay -max -clock [get_clocks clk] $inputs
        set_input_delay {*}[at_mean_arrival clk] -max -add_delay [expr {240 + $margin}] $inputs
    }
    set_mode func
    report_checks -path_delay max -from [get_ports {beat_data[471]}] -digits 1 -format end
}

# early rising and falling arrivals of clk's data at a pin in one scene, in ps
proc early_arrivals {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
        error "no early arrival of clk data at [get_full_name $pin] in $scene"
    }
    list $rise $fall
}

# worst slack of the paths through a pin in one scene, max or min
proc scene_slack {pin scene delay} {
    set slack inf
    foreach end [find_timing_paths -path_delay $delay -through $pin -scenes $scene] {
        set slack [expr {min($slack, [get_property $end slack])}]
    }
    return $slack
}

# a buffer taken out of the database, its loads joined to its input's net. The layout tool's own
# removal refuses most buffers on a path from a port to a block's pin
proc padding_buffer_removed {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        error "$name drives a port"
    }
    set loads [lmap iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    odb::dbInst_destroy $inst
    # a port buffer that a load may be keeps its dont_touch, which bars only the reconnection
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbNet_destroy $output
}

# The route stage's hold repair pads beat inputs between the port and the composer's pin, and on the
# routed top these paths keep about 25 ps of hold slack at FF where their setup slack at SS is a
# few ps. A padding buffer behind a beat port whose setup slack is under the margin comes out where,
# in every scene, the port's worst hold slack less the buffer's early delay there (the larger of
# rise and fall) stays at or above the floor, the fastest buffers first. With the floor at the
# repair's hold margin the repair does not pad these paths again. The joined nets are routed again
# before the repair's rounds
proc beat_padding_trimmed {rules setup_margin hold_floor} {
    set block [ord::get_db_block]
    set setup_scenes {func_SS bist_SS}
    set hold_scenes {func_SS bist_SS shift_SS func_FF bist_FF shift_FF}
    set removed {}
    foreach port [get_ports {beat_valid beat_data* beat_msg_*}] {
        set setup inf
        foreach scene $setup_scenes {
            set setup [expr {min($setup, [scene_slack $port $scene max])}]
        }
        if {$setup >= $setup_margin} {
            continue
        }
        set hold [dict create]
        foreach scene $hold_scenes {
            dict set hold $scene [scene_slack $port $scene min]
        }
        # the padding buffers in the chain from the port, and the early delay of each in every scene
        set net [[$block findBTerm [get_name $port]] getNet]
        set chain {}
        while 1 {
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            set name [$inst getName]
            if {![string match hold* $name] || [$inst isDoNotTouch]} {
                break
            }
            set delays [dict create]
            foreach scene $hold_scenes {
                lassign [early_arrivals [get_pins $name/A] $scene] in_rise in_fall
                lassign [early_arrivals [get_pins $name/Y] $scene] out_rise out_fall
                dict set delays $scene [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
            }
            lappend chain [list [tcl::mathfunc::max {*}[dict values $delays]] $name $delays]
            set net [[$inst findITerm Y] getNet]
        }
        # the fastest first, while the hold slack left stays at or above the floor in every scene
        set trimmed {}
        foreach entry [lsort -real -index 0 $chain] {
            lassign $entry worst name delays
            set left [dict map {scene slack} $hold {expr {$slack - [dict get $delays $scene]}}]
            if {[tcl::mathfunc::min {*}[dict values $left]] < $hold_floor} {
                break
            }
            set hold $left
            lappend trimmed $name
        }
        if {[llength $trimmed]} {
            puts [format "eco: %s setup %.1f, %d padding buffers out, hold %.1f left" [get_name $port] $setup \
                [llength $trimmed] [tcl::mathfunc::min {*}[dict values $hold]]]
            lappend removed {*}$trimmed
        }
    }
    puts "eco: [llength $removed] padding buffers behind beat ports taken out"
    if {[llength $removed]} {
        follow_edits
        foreach name $removed {
            padding_buffer_removed $name
        }
        set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
        global_route -end_incremental
        puts "eco: joined nets routed again: $result"
    }
}

rename repair_eco repair_eco_common
proc repair_eco {rules report} {
    feeds_as_sign_off 1.08
    extract_parasitics -for_timing -ext_model_file $rules
    beat_budgets_tightened 10
    beat_padding_trimmed $rules 10 10
    report_checks -path_delay max -through [get_pins {u_slice3/rsp_id[9]}] -digits 1
    repair_eco_common $rules $report
}
