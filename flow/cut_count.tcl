source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# nets that span each vertical cut of the die, every 10 um, from their terminals
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set step 10.0
set cuts [expr {int($die_width / $step)}]
set counts [lrepeat [expr {$cuts + 1}] 0]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    incr nets
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    for {set cut [expr {int(ceil($low / $step))}]} {$cut * $step < $high && $cut <= $cuts} {incr cut} {
        lset counts $cut [expr {[lindex $counts $cut] + 1}]
    }
}
puts "cut count: $nets signal nets"
for {set cut 0} {$cut <= $cuts} {incr cut} {
    puts [format "cut x %6.1f um: %5d nets" [expr {$cut * $step}] [lindex $counts $cut]]
}
