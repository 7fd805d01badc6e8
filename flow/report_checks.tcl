source flow/common.tcl
set stage $::env(STAGE)

read_libraries SS
read_db $build/$stage.odb
set block [ord::get_db_block]
set summary [open $build/${stage}_checks.txt w]

# legal placement, macros included
if {[catch {check_placement -verbose -report_file_name $build/${stage}_placement.rpt}]} {
    puts $summary "placement failed"
} else {
    puts $summary "placement passed"
}

# supply grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/${stage}_grid_$net.rpt}]} {
        puts $summary "grid $net broken"
    } else {
        puts $summary "grid $net connected"
    }
}

# supply pins that the global connection missed
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts $summary "supply pins without a net [llength $open_supply] [lrange $open_supply 0 9]"

# signal nets without wires
if {$stage in {5_route 6_final}} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts $summary "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
}

close $summary
