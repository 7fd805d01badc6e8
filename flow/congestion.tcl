source flow/common.tcl

read_libraries SS
read_db $build/3_place.odb
set_layer_values

# a trial global route of the placed level, for its overflow
global_route -allow_congestion -congestion_report_file $build/3_place_congestion.rpt -verbose
