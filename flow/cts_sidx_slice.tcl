# every sram hangs one level above the leaf nearest to it, so it is clocked about a buffer ahead of its
# registers. That covers most of the 50 ps of hold at its inputs, which the channels have no room to
# pad, and the read gains the same time.
set sram_clock_lead 1

# every output leaves by the bottom edge, and the placer leaves an output register at the logic of its
# input: rsp_id[11] stood 179 um from its pin and missed its budget by 0.8 ps behind 112 ps of wire
# and repeaters, with 16 ps of slack at its D pin. Moved to the pin with its repeaters, it met the
# output by some 45 ps and missed at its D pin by 25 ps, a shift of about 0.23 ps of slack for each um
# moved. A register that drives an output through buffers and inverters alone and lies over 40 um
# from the pin therefore moves 35 um toward it, where both sides keep some 8 ps, with those of its
# repeaters that would stand behind it.
set output_register_step 35.0
proc output_chain {port} {
    set chain {}
    set net [$port getNet]
    while {$net ne "NULL" && [llength $chain] < 8} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lappend chain $inst
        if {[$master isSequential]} {
            return $chain
        }
        if {![regexp {^(BUF|INV)} [$master getName]] || [$inst isDoNotTouch]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
set_mode func
estimate_parasitics -placement
set moved {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [string match scan_out* [$port getName]]} {
        continue
    }
    set chain [output_chain $port]
    if {![llength $chain]} {
        continue
    }
    set register [lindex $chain end]
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$register getLocation] reg_x reg_y
    set distance [expr {double(abs($reg_x - $pin_x) + abs($reg_y - $pin_y)) / [$block getDbUnitsPerMicron]}]
    set slack [get_property [get_pins [$register getName]/D] slack_max]
    if {$distance <= 40.0} {
        continue
    }
    set share [expr {$output_register_step / $distance}]
    set x [expr {round($reg_x + ($pin_x - $reg_x) * $share)}]
    set y [expr {round($reg_y + ($pin_y - $reg_y) * $share)}]
    foreach inst $chain {
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $pin_x) + abs($inst_y - $pin_y) > abs($x - $pin_x) + abs($y - $pin_y)} {
            $inst setLocation $x $y
        }
    }
    lappend moved [format "%s %.0f um, %.1f ps of slack at its input" [$port getName] $distance $slack]
}
set_mode free
detailed_placement
puts "output registers moved toward their pins: [llength $moved]"
foreach line $moved {
    puts "  $line"
}
