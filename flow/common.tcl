set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set partitions {sidx_composer sidx_slice}
set abstracts build
if {[info exists ::env(ABSTRACTS)]} {
    set abstracts $::env(ABSTRACTS)
}
file mkdir $build
set_thread_count 4

# options of the layout tool's own, if the tools give any
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "sidx_top"} {
    foreach partition $partitions {
        read_lef $abstracts/$partition/$partition.lef
    }
}

# liberty for the named corners (SS, FF, TT), slow first
proc read_libraries {corners} {
    global level platform sram_masters partitions abstracts
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach vt {RVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                # where the kit holds two issues of a library, the first is the one that sign-off reads
                lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
        }
        # the lvt buffer is the top's specified port driver and is never placed
        if {$level eq "sidx_top"} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
            foreach partition $partitions {
                lappend files $abstracts/$partition/${partition}_$corner.lib
            }
        }
        foreach macro $sram_masters {
            lappend files build/sram/$macro.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# cells the flow may not add
proc bar_cells {} {
    set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* FAx1_ASAP7_75t_* DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* ICGx*}
    if {$::level eq "sidx_top"} {
        set_dont_use {*_ASAP7_75t_L}
    }
    # delay cells stay free for hold repair at the sram inputs
    unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    # the buffers and inverters that repair adds are rvt, which keeps slvt under its share of the cells
    set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*}
}

proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/$::level.sdc
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

proc set_layer_values {} {
    global platform level
    source $platform/setRC.tcl
    if {$level eq "sidx_top"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        set_routing_layers -signal M2-M6 -clock M4-M6
    }
}
