source $::env(FLOW_DIR)/picture_layout.tcl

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
