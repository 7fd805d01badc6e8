add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the top's own rows, M7 straps between the partitions, M8 at a quarter of the bump pitch and
# M9 under the bumps. M8 carries no signal at the top, so it is dense: at 40 um the partitions'
# current crossed up to 20 um of it to reach M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 10
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each partition's own M7 straps, on the top's pitch but placed so that a pair stands astride
# the partition's middle. Sign-off feeds a partition's whole current into the middle of each
# of its supply pins, which on the top's pitch lay up to 7 um of M6 from a strap of its net
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach cell {sidx_composer sidx_slice} {
    set width [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / $dbu}]
    define_pdn_grid -name $cell -macro -cells $cell -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset [expr {fmod($width / 2 - 0.368, 10.8)}]
    add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $cell -layers {M7 M8}
}

pdngen
