set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(DESIGN_DEF)

# cells, memories and signal wires, without the supply mesh
set hidden {}
foreach layer {M8 M9 Pad V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
