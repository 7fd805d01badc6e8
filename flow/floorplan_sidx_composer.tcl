# outline: as tall as the two macro stacks make it, and as wide as 67% utilization of the room
# for cells at placement needs; the top's spine follows from the width (doc/floorplan.rst)
set margin 1.08
set halo_x 0.5
set halo_y 0.27
set root_width 16.72
set root_height 42.0
set site_width 0.054
set row_height 0.27
set m5_pitch 5.4
# the first M5 strap stands just past the macro column's halo, as in the slice, so that the rails of
# the rows beside the macros reach it within a site or two: with the old offset of 0.3 um the rows
# began 4.6 um short of a strap, and an SRAM clock buffer there dropped VDD by 1.07%
set m5_offset [expr {fmod($root_width + $halo_x + 0.25, $m5_pitch)}]
set sram_halo_below $halo_y
set core_width [expr {ceil(52.06 / $site_width) * $site_width}]
set core_height [expr {ceil(361.26 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by query
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        if {![regexp {u_root_b(\d)_w(\d)} [$inst getName] -> bank way]} {
            error "root macro [$inst getName] has no bank and way in its name"
        }
        dict set roots $bank,$way [$inst getName]
    }
}
if {[dict size $roots] != 8} {
    error "found [dict size $roots] root macros, not 8"
}

# banks 0 and 1 stand above the middle and banks 2 and 3 below it, each bank's
# ways together, against the west edge and mirrored so that their pins face the logic.
# A row between stacked macros lets the router reach the pin at a macro's lower
# corner, which a macro abutting it below left no room for.
set root_pitch [expr {$root_height + $halo_y}]
set middle_bottom [expr {$margin + 4 * $root_pitch - $halo_y}]
set middle_top [expr {$margin + $core_height - 4 * $root_pitch + $halo_y}]
foreach {bank way slot} {0 0 0 0 1 1 1 0 2 1 1 3} {
    place_macro -macro_name [dict get $roots $bank,$way] \
        -location [list $margin [expr {$middle_top + $slot * $root_pitch}]] -orientation MY
}
foreach {bank way slot} {2 0 0 2 1 1 3 0 2 3 1 3} {
    place_macro -macro_name [dict get $roots $bank,$way] \
        -location [list $margin [expr {$middle_bottom - $root_height - $slot * $root_pitch}]] -orientation MY
}

set centre [expr {$die_height / 2}]
proc side_span {side from to} {
    global centre
    return [format "%s:%.2f-%.2f" $side [expr {$centre + $from}] [expr {$centre + $to}]]
}

# beat pins on M6 behind the upper macro stack, so that the beat nets run across the macros to the
# beat logic beside them. Grouped beside the middle, they climbed the logic column past the foot
# of the stack, where 1,575 nets met 1,621 vertical tracks and the detailed route did not close.
set beat_pins {}
foreach pattern {beat_valid beat_msg_* beat_ready beat_data*} {
    lappend beat_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set beat_bottom [expr {$middle_top + 2.0}]
set beat_pitch [expr {($margin + $core_height - 2.0 - $beat_bottom) / [llength $beat_pins]}]
set index 0
foreach port $beat_pins {
    place_pin -pin_name $port -layer M6 -location [list 0 [expr {$beat_bottom + ($index + 0.5) * $beat_pitch}]] \
        -force_to_die_boundary
    incr index
}

# everything else on the east edge, the keys facing the spine
set_io_pin_constraint -region [side_span right -19 19] -pin_names [get_ports {key_*}]
set_io_pin_constraint -region [side_span right 19 21] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [side_span right 21 70] -pin_names [get_ports {beat_hold beat_retire alloc_* bist_* stat_*}]
set_io_pin_constraint -region [side_span right -70 -19] -pin_names [get_ports {scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers M5
