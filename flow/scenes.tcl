# the pins that case analysis holds in every mode
proc mode_pins {} {
    concat [get_ports -quiet {bist_mode scan_en}] [get_pins -quiet {u_*/bist_mode}]
}

# every mode at the slow and the fast corner, each a scene of its own, so that a
# repair in one mode sees what it costs the others
proc read_scenes {} {
    global level
    foreach mode {func bist shift} {
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode constraints/$level.sdc
    }
    # sign-off holds the nets of the mode pins to the slew limits as if they switched, where case
    # analysis leaves them without a slew, so a scene at the slow corner times them free
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    read_sdc -mode free constraints/$level.sdc
    set_mode free
    unset_case_analysis [mode_pins]
    if {![info exists ::scenes_defined]} {
        foreach corner {SS FF} {
            set libraries {}
            foreach library [get_libs *] {
                set name [get_name $library]
                if {[string match *_${corner}_* $name] || [string match *_${corner} $name] || [string match fakeram* $name]} {
                    lappend libraries $name
                }
            }
            foreach mode {func bist shift} {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries
            }
            if {$corner eq "SS"} {
                define_scene free_SS -mode free -liberty $libraries
            }
        }
        set ::scenes_defined 1
    }
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set_mode func
}

proc report_scenes {} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
