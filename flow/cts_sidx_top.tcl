# The partitions clock their registers one insertion after their clk pins, so the top feeds those
# pins ahead of its own registers by the same amount. Each pin gets a chain of repeaters of its own
# from a split beside the clk port, and the top's register tree waits behind pad buffers. A routed
# partition's insertion is the mean arrival that its view was written at; a placed one has only the target.
set partition_insertion {}
foreach partition $partitions {
    set record $abstracts/$partition/${partition}_insertion.txt
    if {[file exists $record]} {
        set file [open $record]
        dict set partition_insertion $partition [string trim [read $file]]
        close $file
    } else {
        dict set partition_insertion $partition $insertion_target
    }
    puts [format "%s registers %.1f ps after its clk pin" $partition [dict get $partition_insertion $partition]]
}
set feed_step 100.0
set feed_cell BUFx12f_ASAP7_75t_R
set pad_cell BUFx4_ASAP7_75t_R
set feed_tolerance 15.0

proc micron_point {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# a point just outside the instance, level with its pin, on the side that the pin lies on
proc beside_pin {inst iterm gap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [micron_point [$iterm getBBox]] x y
    set box [$inst getBBox]
    set sides [list \
        [expr {$x - [$box xMin] / double($dbu)}] [list [expr {[$box xMin] / double($dbu) - $gap}] $y] \
        [expr {[$box xMax] / double($dbu) - $x}] [list [expr {[$box xMax] / double($dbu) + $gap}] $y] \
        [expr {$y - [$box yMin] / double($dbu)}] [list $x [expr {[$box yMin] / double($dbu) - $gap}]] \
        [expr {[$box yMax] / double($dbu) - $y}] [list $x [expr {[$box yMax] / double($dbu) + $gap}]]]
    set best inf
    foreach {distance point} $sides {
        if {$distance < $best} {
            set best $distance
            set nearest $point
        }
    }
    return $nearest
}

# latest rising arrival of clk at a pin in one scene, in ps
proc clock_arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising clk arrival at $pin in $scene"
    }
    return $late
}

proc feed_partitions {instances} {
    global partition_insertion feed_step feed_cell pad_cell feed_tolerance
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    lassign [micron_point [$port getBBox]] port_x port_y

    # split beside the port; it drives the register tree and one chain a partition
    set split [insert_buffer -buffer_cell $feed_cell -net [[$port getNet] getName] \
        -buffer_name clock_split -net_name clock_split -location [list $port_x [expr {$port_y + 3.0}]]]
    set split_net [[[$block findInst [get_name $split]] findITerm Y] getNet]
    set tree_loads [lmap iterm [$split_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]

    # each chain runs up the clk channel and then across to its pin, a repeater every feed_step um
    set heads {}
    foreach inst $instances {
        set iterm [$inst findITerm clk]
        $iterm connect $split_net
        lassign [beside_pin $inst $iterm 2.0] end_x end_y
        set rise [expr {abs($end_y - $port_y)}]
        set run [expr {abs($end_x - $port_x)}]
        set stages [expr {max(1, int(ceil(($rise + $run) / $feed_step)))}]
        set load [get_pins [$inst getName]/clk]
        for {set stage $stages} {$stage >= 1} {incr stage -1} {
            set along [expr {($rise + $run) * ($stage - 1) / $stages}]
            if {$along <= $rise} {
                set x $port_x
                set y [expr {$port_y + ($end_y > $port_y ? 1 : -1) * $along}]
            } else {
                set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($along - $rise)}]
                set y $end_y
            }
            if {$stage == $stages} {
                lassign [list $end_x $end_y] x y
            }
            set buffer [insert_buffer -buffer_cell $feed_cell -load_pins $load -location [list $x [expr {max($y, $port_y + 3.0)}]] \
                -buffer_name [$inst getName]_clock_feed -net_name [$inst getName]_clock_feed]
            set load [get_pins [get_name $buffer]/A]
        }
        dict set heads [$inst getName] $load
    }
    estimate_parasitics -placement

    # chains whose partition's registers come early get buffers at their head until they stand
    # within the tolerance of the latest as first built
    set arrivals {}
    set insertions {}
    dict for {name head} $heads {
        set insertion [dict get $partition_insertion [[[[ord::get_db_block] findInst $name] getMaster] getName]]
        dict set insertions $name $insertion
        dict set arrivals $name [expr {[clock_arrival_at $name/clk func_SS] + $insertion}]
        puts [format "partition %s registers at %.1f ps as built" $name [dict get $arrivals $name]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    for {set round 0} {$round < 20} {incr round} {
        set added 0
        dict for {name time} $arrivals {
            if {$time < $latest - $feed_tolerance} {
                set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [dict get $heads $name] \
                    -location [list $port_x [expr {$port_y + 4.0}]] -buffer_name ${name}_clock_level -net_name ${name}_clock_level]
                dict set heads $name [get_pins [get_name $buffer]/A]
                incr added
            }
        }
        if {!$added} {
            break
        }
        estimate_parasitics -placement
        dict for {name head} $heads {
            dict set arrivals $name [expr {[clock_arrival_at $name/clk func_SS] + [dict get $insertions $name]}]
        }
    }
    dict for {name time} $arrivals {
        puts [format "partition %s registers at %.1f ps" $name $time]
    }

    # the register tree waits for the partitions' registers
    set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set pads {}
    set insertion [mean_clock_arrival clk func_SS]
    puts [format "top registers at %.1f ps, partition registers at about %.1f ps" $insertion $target]
    while {$insertion < $target - $feed_tolerance} {
        set stage [llength $pads]
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $tree_loads -location [list [expr {$port_x + 2.0}] [expr {$port_y + 5.0 + $stage * 0.27}]] \
            -buffer_name clock_pad_$stage -net_name clock_pad_$stage]
        lappend pads $pad
        set tree_loads [get_pins [get_name $pad]/A]
        estimate_parasitics -placement
        set last $insertion
        set insertion [mean_clock_arrival clk func_SS]
        puts [format "top registers at %.1f ps after pad stage %d" $insertion $stage]
        if {$insertion - $last < 1.0} {
            error "a pad stage adds no delay to the clock"
        }
        if {$stage > 40} {
            error "the register tree needs more than 40 pad stages"
        }
    }
    set feeds [get_cells -quiet {*_clock_feed* *_clock_level* clock_split*}]
    set_dont_touch [concat $feeds $pads]
}

# the beat inputs cross the west side to the composer's pins over about 12 fF of wire, which a BUFx4
# port buffer drove in 58 ps: sign-off read -4.7 ps at beat_msg_offset[21] into the composer on the
# layout of 512e3f9, where the layout tool, stopped by that kept buffer, had -0.6 ps. These ports get
# a BUFx12f as their own buffer, which the step below then finds in place.
set beat_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || ![string match beat_* [$port getName]] || $net eq "NULL"} {
        continue
    }
    lappend beat_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer]
}
set_dont_touch $beat_buffers
puts "beat inputs with a BUFx12f port buffer: [llength $beat_buffers]"
