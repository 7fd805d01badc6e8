lassign $argv level out

set_thread_count 4

# slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# the top's ports are specified with an lvt driver, whose library is read only for that cell
if {$level eq "sidx_top"} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    lappend libs build/sram/$macro.lib
}
read_liberty $libs

# lvt is barred, small cells crowd the pins, and only flops with a scan twin are mapped. The
# full adder's inverted sum takes 200 ps at the slow corner and has no larger size, so parity
# trees are built of xor gates
set_dont_use -quiet {
    *_ASAP7_75t_L
    FAx1_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    DFFHQx4_*
    DFFL*
    DFFASRHQNx1_*
    SDF*
    DHL*
    DLL*
}

# the sram wrappers are built alone, so their multiplexer stays one gate in front of each macro pin
switch $level {
    sidx_slice {set_keep_hierarchy -ports {sidx_sram_256x128 sidx_sram_64x256}}
    sidx_composer {set_keep_hierarchy -ports {sidx_sram_256x64}}
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, packages first
set sources [list rtl/sidx_pkg.sv]
foreach file [lsort [glob rtl/*_pkg.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
switch $level {
    sidx_slice {set others {sidx_composer* sidx_top*}}
    sidx_composer {set others {sidx_slice* sidx_top*}}
    sidx_top {set others {sidx_composer_* sidx_slice_*}}
}
foreach file [lsort [glob rtl/*.sv]] {
    set wanted [expr {$file ni $sources}]
    foreach pattern $others {
        if {[string match $pattern [file tail $file]]} {
            set wanted 0
        }
    }
    if {$wanted} {
        lappend sources $file
    }
}
if {$level eq "sidx_top"} {
    read_rtl -top $level -blackbox sidx_composer -blackbox sidx_slice $sources
} else {
    read_rtl -top $level $sources
}

set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize

file mkdir $out
write_netlist -flat $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 20 > $out/synth_paths.txt
