# outline, the full height of the die beside the slices
set margin 1.08
set halo_x 0.5
set halo_y 0.27
set root_width 16.72
set root_height 42.0
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(42.66 / $site_width) * $site_width}]
set core_height [expr {ceil(501.12 / $row_height) * $row_height}]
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
# ways together, against the west edge and mirrored so that their pins face the logic
set middle_bottom [expr {$margin + 4 * $root_height}]
set middle_top [expr {$margin + $core_height - 4 * $root_height}]
foreach {bank way slot} {0 0 0 0 1 1 1 0 2 1 1 3} {
    place_macro -macro_name [dict get $roots $bank,$way] \
        -location [list $margin [expr {$middle_top + $slot * $root_height}]] -orientation MY
}
foreach {bank way slot} {2 0 0 2 1 1 3 0 2 3 1 3} {
    place_macro -macro_name [dict get $roots $bank,$way] \
        -location [list $margin [expr {$middle_bottom - ($slot + 1) * $root_height}]] -orientation MY
}

# beats on the west edge and everything else on the east edge, the keys facing the spine
set centre [expr {$die_height / 2}]
proc side_span {side from to} {
    global centre
    return [format "%s:%.2f-%.2f" $side [expr {$centre + $from}] [expr {$centre + $to}]]
}
set_io_pin_constraint -region [side_span left -65 65] -pin_names [get_ports {beat_valid beat_data* beat_msg_* beat_ready}]
set_io_pin_constraint -region [side_span right -19 19] -pin_names [get_ports {key_*}]
set_io_pin_constraint -region [side_span right 19 21] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [side_span right 21 70] -pin_names [get_ports {beat_hold beat_retire alloc_* bist_* stat_*}]
set_io_pin_constraint -region [side_span right -70 -19] -pin_names [get_ports {scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers M5
