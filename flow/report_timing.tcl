source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

read_libraries SS
read_db $build/$stage.odb
read_constraints $mode
set_layer_values
estimate_parasitics -placement

set report $build/${stage}_timing_$mode.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$level $stage $mode: setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]], hold wns [format %.1f [sta::worst_slack -min]]"
report_worst_slack -max
report_tns
report_worst_slack -min
