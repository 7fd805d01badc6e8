source flow/common.tcl
set out build/handoff/$level
set modes {func bist shift}
set corners {SS FF TT}

# netlist on the slow libraries, and at the top on the partitions' own views
read_libraries SS
read_verilog $out/$level.v
link_design $level
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "$level: [llength $ports] ports, [llength [get_cells *]] instances"
set libraries [lmap library [get_libs *] {get_name $library}]

# the abstract and the timing views must give the netlist's ports, no more and no fewer
proc compare_pins {view names} {
    global ports
    set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
    set extra [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
        error "handoff check: $view lacks [llength $missing] ports ([lrange $missing 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
    }
    puts "$view: [llength $names] pins, as the netlist"
}

read_lef $out/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
    error "handoff check: $level.lef has no macro $level"
}
set signals [lmap terminal [$master getMTerms] {expr {[$terminal getSigType] in {POWER GROUND} ? [continue] : [$terminal getName]}}]
compare_pins $level.lef $signals

foreach corner $corners {
    read_liberty $out/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
        error "handoff check: ${level}_$corner.lib has no cell $level"
    }
    compare_pins ${level}_$corner.lib [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
}

# a scene for every mode, before the parasitics, which a file read earlier would give to the first scene alone
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
}

# parasitics on every driver
read_spef $out/$level.spef
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "handoff check: $level.spef leaves drivers without parasitics:\n$annotation"
}

# constraints of each mode, timed at the slow corner
foreach mode $modes {
    read_sdc -mode $mode $out/${level}_$mode.sdc
}
foreach scene [sta::scenes] {
    set mode [$scene name]
    set_mode $mode
    if {![llength [all_clocks]]} {
        error "handoff check: ${level}_$mode.sdc defines no clock"
    }
    puts [format "%s %s: clocks %s, setup wns %.1f ps, hold wns %.1f ps at SS" $level $mode [lmap clock [all_clocks] {get_name $clock}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
