set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
set abstracts build
if {[info exists ::env(ABSTRACTS)]} {
    set abstracts $::env(ABSTRACTS)
}
if {$level eq "sidx_top"} {
    foreach partition {sidx_composer sidx_slice} {
        read_lef $abstracts/$partition/$partition.lef
    }
}
read_def build/$level/$stage.def

# cells and macros, without wires and supply straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden build/$level/$stage.png
