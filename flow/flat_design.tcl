set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set top_stage $::env(TOP_STAGE)
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set partitions {sidx_composer sidx_slice}
set out build/flat
file mkdir $out
set_thread_count 4

set netlists [list build/sidx_top/$top_stage.v]
foreach partition $partitions {
    lappend netlists build/$partition/6_final.v
}
set spefs [dict create sidx_top $out/sidx_top_$top_stage.spef]
foreach partition $partitions {
    dict set spefs $partition $out/${partition}_6_final.spef
}
if {$top_stage in {5_route 6_final}} {
    set top_parasitics "extracted from $top_stage"
} else {
    set top_parasitics "estimated from the placement of $top_stage, which has no routes"
}
foreach file [list {*}$netlists {*}[dict values $spefs]] {
    if {![file exists $file]} {
        error "flat design: $file is missing"
    }
}

# cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# one corner a session. The lvt buffer library is read because the top's ports name BUFx4_ASAP7_75t_L as their driver
set library_files {}
foreach vt {RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend library_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
lappend library_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
foreach macro $sram_masters {
    lappend library_files build/sram/$macro.lib
}
foreach file $library_files {
    read_liberty $file
}

# the partitions' netlists stand in for their modules, which the top's netlist only instantiates.
# The hierarchy is kept, since the constraints name partition pins and each SPEF is read under its instance
foreach file $netlists {
    read_verilog $file
}
link_design -hier sidx_top

# the timer's settings, which sign-off's delays ask for
if {![info exists ::env(TIMING_HOOKS)] || ![file exists $::env(TIMING_HOOKS)]} {
    error "flat design: TIMING_HOOKS names no file"
}
source $::env(TIMING_HOOKS)

# linking gives each further copy of a module a name of its own, such as sidx_slice_u_slice1
set instances [dict create]
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    foreach partition $partitions {
        if {$module eq $partition || [string match ${partition}_u_* $module]} {
            dict set instances [get_full_name $cell] $partition
        }
    }
}
foreach partition $partitions {
    if {$partition ni [dict values $instances]} {
        error "flat design: no instance of $partition in the top's netlist"
    }
}
puts "partition instances: $instances"

# the partition instance that a pin or port lies in, or the top
proc level_of {name} {
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [dict exists $::instances $head]} {
        return $head
    }
    return sidx_top
}

# parasitics. A SPEF names the design that it was written from, and one of another level is refused
# by that name before it is read
proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
            break
        }
    }
    close $channel
    return $design
}
foreach level [dict keys $spefs] {
    set design [spef_design [dict get $spefs $level]]
    if {$design ne $level} {
        error "flat design: [dict get $spefs $level] was written from '$design', not from $level"
    }
}
# every mode a scene of its own, timed on the propagated tree. The scenes stand before the
# parasitics are read, since a file read earlier stays with the first scene alone and the others
# time bare pins; and the constraints come last, since their port budgets count from the mean
# arrival over every register of the flat design
set libraries [lmap library [get_libs *] {get_name $library}]
if {![info exists modes]} {
    set modes {func bist shift}
}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

read_spef [dict get $spefs sidx_top]
dict for {instance master} $instances {
    read_spef -path $instance [dict get $spefs $master]
}

# drivers without parasitics, or with only part of them, by level
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set by_level [dict create]
set section ""
foreach text [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $text -> section]} {
        continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $text -> name]} {
        continue
    }
    dict lappend by_level [level_of $name] [list $section $name]
}

# a level without its parasitics lists tens of thousands, and stops the run here
dict for {level entries} $by_level {
    if {[llength $entries] > 10000} {
        error "flat design: $level lists [llength $entries] drivers without parasitics"
    }
}

# that count sees the first scene only, so a sample of fifty nets of each level must carry wires
# in the first scene and the same wire capacitance in every other. A partition's sample leaves out
# the nets of its ports, which are the top's nets too
proc wire_capacitance {scene net} {
    with_output_to_variable text {report_net -scene $scene -digits 4 $net}
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> capacitance]} {
        error "flat design: no wire capacitance in the net report of $net"
    }
    return $capacitance
}
set samples [dict create sidx_top [lrange [get_nets *] 0 49]]
dict for {instance master} $instances {
    set ports [lmap pin [get_pins $instance/*] {get_full_name $pin}]
    set inside [lmap net [get_nets $instance/*] {expr {[get_full_name $net] in $ports ? [continue] : $net}}]
    dict set samples $instance [lrange $inside 0 49]
}
set scene_names [lmap scene [get_scenes] {get_name $scene}]
dict for {level nets} $samples {
    set totals {}
    foreach scene $scene_names {
        set total 0.0
        foreach net $nets {
            set total [expr {$total + [wire_capacitance $scene [get_full_name $net]]}]
        }
        lappend totals $total
    }
    if {[lindex $totals 0] <= 0.0} {
        error "flat design: fifty nets of $level carry no wire in scene [lindex $scene_names 0]"
    }
    foreach scene $scene_names total $totals {
        if {abs($total - [lindex $totals 0]) > 0.01 * [lindex $totals 0]} {
            error "flat design: fifty nets of $level carry [format %.2f $total] fF of wire in scene $scene and [format %.2f [lindex $totals 0]] fF in [lindex $scene_names 0]"
        }
    }
    puts "wire capacitance of fifty nets of $level in every scene: [format %.2f [lindex $totals 0]] fF"
}

# the port budgets count from the top's own register nearest the mean arrival of clk at the top's
# registers, since the top's sign-off and its hand-off constraints see the partitions as macros and
# take their reference so. The constraints, read on the flat design, would take it from the mean over
# every register, a slice register 35 ps earlier at SS
proc top_reference {} {
    set pins {}
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[level_of $name] ne "sidx_top" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "flat design: $name has no arrival of clk"
        }
        lappend pins $pin
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $pins]} {
        error "flat design: clk reaches no register of the top"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set nearest [lindex [lsort -real -index 1 [lmap pin $pins time $times {list $pin [expr {abs($time - $mean)}]}]] 0 0]
    return [list $nearest $mean]
}

# sign-off counts a late port budget from the late clock arrival at the reference register, with no
# reconvergence credit, where a budget given with -reference_pin counts from that register's early
# arrival for outputs and takes the credit. Each mode's budgets on clk are stated again so, as numbers
# from the late arrival at the reference register in this corner. The early budgets, all 0, keep
# -reference_pin as the constraints give it. The scan ports keep the constraints' reference, since
# their budgets leave microseconds
proc budgets_as_sign_off {mode} {
    foreach name {beat_budget result_budget} {
        if {![info exists ::$name]} {
            error "flat design: the top's constraints set no $name in $mode"
        }
    }
    lassign [top_reference] reference mean
    set late [get_property $reference arrival_max_rise]
    if {![string is double -strict $late]} {
        error "flat design: no late clock arrival at [get_full_name $reference] in $mode"
    }
    puts [format "%s: port budgets count from %s (the top's mean arrival %.1f ps), late at %.1f ps" \
        $mode [get_full_name $reference] $mean $late]
    foreach {direction budget patterns} [list input $::beat_budget {beat_valid beat_data* beat_msg_*} \
        output $::beat_budget {beat_ready} output $::result_budget {res_*}] {
        set ports [get_ports $patterns]
        if {$direction eq "input"} {
            unset_input_delay -clock [get_clocks clk] $ports
            set_input_delay -clock clk -max -add_delay [expr {$budget + $late}] $ports
            set_input_delay -clock clk -min -add_delay 0 -reference_pin $reference $ports
        } else {
            unset_output_delay -clock [get_clocks clk] $ports
            set_output_delay -clock clk -max -add_delay [expr {$budget - $late}] $ports
            set_output_delay -clock clk -min -add_delay 0 -reference_pin $reference $ports
        }
    }
}

set ::clock_tree_built 1
foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode constraints/sidx_top.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    budgets_as_sign_off $mode
}
set_mode [lindex $modes 0]

# drivers without parasitics, by level, once the modes are read. Those without a load carry no wire
# in any SPEF, such as the unused carry outputs of full adders. Those that no mode times, as behind
# scan_en or a tie cell, are left out of the placement estimate and need none
set missing [dict create sidx_top {}]
dict for {instance master} $instances {
    dict set missing $instance {}
}
set dangling 0
set untimed 0
dict for {level entries} $by_level {
    foreach entry $entries {
        set name [lindex $entry 1]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "flat design: unannotated driver '$name' is neither a pin nor a port"
        }
        if {![llength [get_nets -quiet -of_objects $pin]]} {
            incr dangling
            continue
        }
        with_output_to_variable net_report {report_net [get_full_name $pin]}
        if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
            error "flat design: no load count in the net report of $name"
        }
        if {$loads == 0} {
            incr dangling
            continue
        }
        set timed 0
        foreach property {arrival_max_rise arrival_max_fall} {
            if {[string is double -strict [get_property $pin $property]] && [get_property $pin $property] > -1e29} {
                set timed 1
            }
        }
        if {$timed} {
            dict lappend missing $level $entry
        } else {
            incr untimed
        }
    }
}

# a sound read leaves no timed net without parasitics, at a placed top as with the routed partitions.
# The limit leaves room for a few nets without wires, and the smallest fault seen is far above it: one
# slice's port nets not joined to the top's (384)
set unannotated_limit 10
set annotation_report [open $out/annotation_$corner.txt w]
puts $annotation_report "drivers without a load: $dangling"
puts $annotation_report "drivers that no mode times: $untimed"
set unannotated 0
dict for {level entries} $missing {
    puts $annotation_report "$level: [llength $entries]"
    foreach entry [lrange $entries 0 19] {
        puts $annotation_report "    [join $entry {: }]"
    }
    incr unannotated [llength $entries]
}
close $annotation_report
puts "timed drivers without parasitics: $unannotated, without a load: $dangling, untimed: $untimed"
if {$unannotated > $unannotated_limit} {
    error "flat design: $unannotated timed nets have no parasitics or only part of them, above the limit of $unannotated_limit (see $out/annotation_$corner.txt)"
}
