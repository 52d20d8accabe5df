set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)

# cells, macros and pins; the rails, stacks and M9 straps would hide them.
# The routed view keeps the signal layers and drops the supply straps alone.
set hidden {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) eq "routed"} {
    set hidden {M1 M8 M9 V1 V8}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$options $::env(PICTURE)
