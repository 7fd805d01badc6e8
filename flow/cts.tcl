source flow/common.tcl
source flow/scenes.tcl

read_libraries SS
read_libraries FF
read_db $build/3_place.odb
read_scenes
bar_cells
set_layer_values
set block [ord::get_db_block]

# the one gate in front of each sram input stays as placed, since repair on the routes had
# rebuilt one such gate into two levels of logic
set kept_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set step 0} {$step < 32} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set gate [$driver getInst]
            set master [[$gate getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} {
                if {![$gate isDoNotTouch] && ![[$gate getMaster] isSequential]} {
                    $gate setDoNotTouch 1
                    incr kept_gates
                }
                break
            }
            set net [[$gate findITerm A] getNet]
        }
    }
}
puts "kept $kept_gates gates in front of the sram inputs"

# insertion target, the same in every partition: mean arrival at the registers at the slow corner
set insertion_target 410.0
set insertion_tolerance 15.0

# settings of the level's own
set sram_clock_lead 0
if {[file exists flow/cts_$level.tcl]} {
    source flow/cts_$level.tcl
}

# a buffer of its own at every input that meets logic, which sign-off asks of each port that
# switches. The clock and the mode pins are constant in every mode and are left out. Repair
# removed the buffers of the tightest inputs, so they are kept from it.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk scan_en bist_mode} || $net eq "NULL"} {
        continue
    }
    set logic 0
    foreach load [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
            -buffer_name port_buffer -net_name port_buffer]
    }
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}

# srams and partitions come off the clock while the tree is built, so the builder does not give them
# a tree of their own
set srams {}
set partition_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        if {[[$inst getMaster] getName] in $partitions} {
            lappend partition_insts $inst
        } else {
            lappend srams $inst
        }
        [$inst findITerm clk] disconnect
    }
}

# tree on M5
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $tree_buffers -sink_clustering_enable {*}$tree_options

# leaf buffers of the register tree, by place. Only leaves with buffers alone up to the clk pin
# count, since a leaf behind a clock gate would clock the macro only while that gate is open
proc ungated {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [ungated [$driver getInst]]} {
        dict set leaves [$net getName] [$driver getInst]
    }
}

# each sram hangs on the register tree beside the leaf buffer nearest its clock pin, through a buffer
# of its own: wired straight onto a leaf, the macro's pin and wire made every register there up to 50 ps late
set dbu [$block getDbUnitsPerMicron]
set sram_clock_cell BUFx8_ASAP7_75t_R
foreach inst $srams {
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best inf
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    for {set level_up 0} {$level_up < $sram_clock_lead} {incr level_up} {
        set driver [[[$nearest findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set nearest [$driver getInst]
    }
    [$inst findITerm clk] connect [[$nearest findITerm A] getNet]
    regsub {\.u_ram$} [$inst getName] {} wrapper
    insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [$inst getName]/clk] \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name ${wrapper}_clock -net_name ${wrapper}_clock
}

# port budgets count from the tree's mean arrival, which the constraints find once the wires are estimated
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement
read_scenes

# partitions meet the insertion target; the top's registers wait for the partitions' registers instead
set insertion [mean_clock_arrival clk func_SS]
puts [format "clk insertion of the tree %.1f ps, target %.1f ps" $insertion $insertion_target]
if {$level in $partitions && $insertion > $insertion_target + $insertion_tolerance} {
    error [format "the tree reaches its registers at %.1f ps, later than the target of %.1f ps" $insertion $insertion_target]
}

# the rest is made up by tree buffers between the clk pin and the root, so that it scales with the tree across corners
set pad_cell BUFx8_ASAP7_75t_R
set port [$block findBTerm clk]
set pad_x [expr {double([[$port getBBox] xMin]) / $dbu - 3.0}]
set pad_y [expr {double([[$port getBBox] yMin]) / $dbu}]
set pads {}
while {$level in $partitions && $insertion < $insertion_target - $insertion_tolerance} {
    set stage [llength $pads]
    lappend pads [insert_buffer -buffer_cell $pad_cell -net [[$port getNet] getName] \
        -buffer_name clock_pad_$stage -net_name clock_pad_$stage -location [list [expr {$pad_x - $stage}] $pad_y]]
    estimate_parasitics -placement
    set last $insertion
    set insertion [mean_clock_arrival clk func_SS]
    puts [format "clk insertion %.1f ps after pad stage %d" $insertion $stage]
    if {$insertion - $last < 1.0} {
        error "a pad stage adds no delay to the clock"
    }
}
if {[llength $pads]} {
    set_dont_touch $pads
}
if {[llength $partition_insts]} {
    feed_partitions $partition_insts
}
global_connect
detailed_placement
estimate_parasitics -placement
read_scenes

# setup, then hold, in every mode at once
if {[info exists repair_settings]} {
    set_opt_config {*}$repair_settings
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_scenes
report_design_area
foreach corner {SS FF} {
    puts [format "clk insertion at %s %.1f ps" $corner [mean_clock_arrival clk func_$corner]]
    report_clock_skew -scenes func_$corner
    report_clock_latency -scenes func_$corner
}
report_scenes
save_stage 4_cts
