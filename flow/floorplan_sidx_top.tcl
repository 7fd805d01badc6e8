# outline from the partitions' own outlines
set block [ord::get_db_block]
set composer [[ord::get_db] findMaster sidx_composer]
set slice [[ord::get_db] findMaster sidx_slice]
set dbu [$block getDbUnitsPerMicron]
set composer_width [expr {double([$composer getWidth]) / $dbu}]
set composer_height [expr {double([$composer getHeight]) / $dbu}]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# a strip for the port buffers along every edge, plain channels between the
# partitions, and the spine between the slice rows as tall as the aspect ratio lets
# the die be: the top's horizontal wires run only there, since over a partition it has M7 alone
set strip 5.4
set margin 1.08
set channel 9.9
set halo_x 0.5
set halo_y 0.27
set aspect 1.145
set site_width 0.054
set row_height 0.27
set die_width [expr {2 * $strip + $composer_width + 2 * $channel + 2 * $slice_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {floor($aspect * $die_width / $row_height) * $row_height}]
set spine [expr {$die_height - 2 * $strip - 2 * $slice_height}]
if {$composer_height > $die_height - 2 * $strip} {
    error "the composer, [format %.2f $composer_height] um tall, does not fit the die's [format %.2f $die_height] um"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts "top: $die_width x $die_height um, spine [format %.2f $spine] um"

# partitions by query: the composer on the west, centred on the spine that its key pins
# face, slices 0 and 1 above the spine, and slices 2 and 3 below it, mirrored so that their pins face it
set west [expr {$strip + $composer_width + $channel}]
set east [expr {$west + $slice_width + $channel}]
set upper [expr {$strip + $slice_height + $spine}]
set composer_y [expr {$margin + round(($strip + $slice_height + $spine / 2.0 - $composer_height / 2.0 - $margin) / $row_height) * $row_height}]
place_macro -macro_name u_composer -location [list $strip $composer_y] -orientation R0
place_macro -macro_name u_slice0 -location [list $west $upper] -orientation R0
place_macro -macro_name u_slice1 -location [list $east $upper] -orientation R0
place_macro -macro_name u_slice2 -location [list $west $strip] -orientation MX
place_macro -macro_name u_slice3 -location [list $east $strip] -orientation MX

# ports by side
set spine_bottom [expr {$strip + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]

# each beat port level with the composer's own pin on M6, so that its net only crosses the edge strip
foreach port [$block getBTerms] {
    if {![string match beat_* [$port getName]]} {
        continue
    }
    set pin_y ""
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getInst] getName] ne "u_composer"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_y [expr {$composer_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    if {$pin_y eq ""} {
        error "[$port getName] reaches no composer pin"
    }
    place_pin -pin_name [$port getName] -layer M6 -location [list 0 $pin_y] -force_to_die_boundary
}
set_io_pin_constraint -region [format "right:%.2f-%.2f" $spine_bottom $spine_top] -pin_names [get_ports {res_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$west - $channel}] $west] -pin_names [get_ports {clk rst_n}]

# scan ports below the partition that they serve, the register port and the top's own chains in the middle
set under_west {}
set under_east {}
set under_composer {}
set under_middle {}
foreach port [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
        continue
    }
    set owner ""
    foreach iterm [[$port getNet] getITerms] {
        set owner [[$iterm getInst] getName]
    }
    switch -glob $owner {
        u_composer {lappend under_composer [$port getName]}
        u_slice0 - u_slice2 {lappend under_west [$port getName]}
        u_slice1 - u_slice3 {lappend under_east [$port getName]}
        default {lappend under_middle [$port getName]}
    }
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $strip [expr {$west - $channel - 1}]] -pin_names [get_ports $under_composer]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$west + 1}] [expr {$west + $slice_width - 20}]] -pin_names [get_ports $under_west]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$east + 20}] [expr {$east + $slice_width - 1}]] -pin_names [get_ports $under_east]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$west + $slice_width - 20}] [expr {$east + 20}]] -pin_names [concat [get_ports {reg_* scan_en}] [get_ports $under_middle]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
