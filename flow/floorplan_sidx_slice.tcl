# outline
set channel 8.6
set band 3.24
set middle_band 14.04
set margin 1.08
set halo_x 0.5
set halo_y 0.27
set stack_gap 0.54
set strike_width 16.72
set strike_height 84.0
set expiry_width 33.25
set expiry_height 46.8
set core_width [expr {3 * (2 * $strike_width + $channel) + $strike_width + $channel + $expiry_width + $halo_x}]
set core_height [expr {$band + $expiry_height + $stack_gap + 2 * $strike_height + $middle_band + $margin}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by query
set block [ord::get_db_block]
set strikes {}
set expiries {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {u_strike_b(\d)_w(\d)} $name -> bank way]} {
            error "strike macro $name has no bank and way in its name"
        }
        dict set strikes $bank,$way $name
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {u_expiry(\d)} $name -> number]} {
            error "expiry macro $name has no number in its name"
        }
        dict set expiries $number $name
    }
}
if {[dict size $strikes] != 16 || [dict size $expiries] != 4} {
    error "found [dict size $strikes] strike and [dict size $expiries] expiry macros, not 16 and 4"
}

# each way has a channel of its own, with banks 0 and 1 in the lower row and
# banks 2 and 3 in the upper one, and the left macro of a pair mirrored so that
# both pin edges face the channel; a band between the rows carries wires across the channels
set pitch [expr {2 * $strike_width + $channel}]
set m5_pitch [expr {$pitch / 8.0}]
set m5_offset [expr {fmod($strike_width + $halo_x + 0.25, $m5_pitch)}]
set sram_halo_below 0
# two rows between the expiry macro and the strike macro above it, since the expiry's
# top pin lies at its edge and its wire otherwise shorts to the strike macro
set lower_row [expr {$margin + $band + $expiry_height + $stack_gap}]
foreach way {0 1 2 3} {
    set left [expr {$margin + $way * $pitch}]
    set right [expr {$left + $strike_width + $channel}]
    foreach {bank x orientation} [list 0 $left MY 1 $right R0 2 $left MY 3 $right R0] {
        set y [expr {$lower_row + ($bank >= 2 ? $strike_height + $middle_band : 0)}]
        place_macro -macro_name [dict get $strikes $bank,$way] -location [list $x $y] -orientation $orientation
    }

    # the expiry macro stands on the spine side, under the backs of two pairs, with its pins on channel way
    place_macro -macro_name [dict get $expiries $way] -location [list $right [expr {$margin + $band}]] -orientation R0
}

# pins on the spine side
set width $die_width
proc edge_span {from to} {
    global width
    return [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}
set_io_pin_constraint -region [edge_span 0.02 0.16] -pin_names [get_ports {scan_*}]
set_io_pin_constraint -region [edge_span 0.16 0.56] -pin_names [get_ports {req_valid* req_tag* req_type* req_pass* req_hit* req_id* req_uid* req_expiry* req_strike* req_put* req_sbank* req_srow*}]
set_io_pin_constraint -region [edge_span 0.56 0.60] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [edge_span 0.60 0.86] -pin_names [get_ports {rsp_* alloc_* req_credit*}]
set_io_pin_constraint -region [edge_span 0.86 0.98] -pin_names [get_ports {bist_* stat_*}]
place_pins -hor_layers M6 -ver_layers M5

# the request registers stand in the band along the pins, under the request pins: the request
# budget leaves them 250 ps, and the placer had drawn them 250 um up towards their loads
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block request_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(0.10 * $width * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(0.62 * $width * $dbu)}] [expr {round(($margin + $band) * $dbu)}]
set group [odb::dbGroup_create $region request_band]
set requests 0
foreach inst [$block getInsts] {
    if {[string match u_fifo.incoming* [$inst getName]]} {
        $group addInst $inst
        incr requests
    }
}
if {$requests == 0} {
    error "found no request register u_fifo.incoming*"
}
puts "request band: $requests registers"
