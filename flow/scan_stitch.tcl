set block [ord::get_db_block]

# port of the clock that reaches a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops by clock, each at its placed centre
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops [clock_root [$inst findITerm CLK]] [list $inst $x $y]
}

# chains of each clock: its scan ports, in order
if {![info exists scan_ports]} {
    set scan_ports [dict create clk {}]
    set index 0
    while {[$block findBTerm scan_in\[$index\]] ne "NULL"} {
        dict lappend scan_ports clk $index
        incr index
    }
}

# net of a pin, made if the pin has none
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

set longest 0
dict for {clock members} $flops {
    if {![dict exists $scan_ports $clock]} {
        error "no scan ports are given for the flops of clock $clock"
    }
    set indices [dict get $scan_ports $clock]
    set chains [llength $indices]

    # serpentine over columns a row band wide, so each chain is one compact stretch
    set band [expr {20 * [$block getDbUnitsPerMicron]}]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    set total [llength $ordered]
    set size [expr {($total + $chains - 1) / $chains}]
    if {$size > 400} {
        puts "scan stitch: clock $clock has $total flops for $chains chains, so its chains hold $size flops, over 400"
    }
    set longest [expr {max($longest, $size)}]

    foreach index $indices {
        set chain [lrange $ordered 0 [expr {$size - 1}]]
        set ordered [lrange $ordered $size end]
        if {![llength $chain]} {
            error "scan chain $index of clock $clock is empty"
        }

        # a synchronizer's first stage never ends a chain
        if {[regexp {\.stage1(\$|$)} [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }

        set previous [[$block findBTerm scan_in\[$index\]] getNet]
        foreach inst $chain {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [net_of [$inst findITerm QN]]
        }

        # the scan output loses its tie and takes the chain's last flop
        set port [$block findBTerm scan_out\[$index\]]
        set driver ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
            set tie_net [$port getNet]
            $port disconnect
            $port connect $previous
        } else {
            set tie_net [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $previous
        }
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}
puts "scan stitch: [dict size $flops] clock(s), at most $longest flops a chain"
