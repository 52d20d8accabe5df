source $::env(FLOW_DIR)/picture_layout.tcl
set block [ord::get_db_block]

# trunk and the rest of the tree
set trunk_nets 0
set other_nets 0
foreach net [$block getNets] {
    if {[string match clknet_trunk* [$net getName]]} {
        incr trunk_nets
    } elseif {[$net getSigType] eq "CLOCK"} {
        incr other_nets
    }
}
set trunk_buffers 0
set tap_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} { incr trunk_buffers }
    if {[string match clkbuf_tap_* [$inst getName]]} { incr tap_buffers }
}
puts "clock_picture: $trunk_nets trunk nets, $trunk_buffers trunk buffers, $tap_buffers tap buffers,\
    $other_nets other clock nets"

# Highlights need the window, so it is opened offscreen for the drawing alone.
# Every clock net is drawn in one dim colour and the trunk over it in yellow
# (highlight group 1). A layout without a trunk is drawn all dim.
set drawing {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 V1 V8 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Layers/*" color "#484848"
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    set highlighted [select -type Net -name clknet_trunk* -highlight 1]
    incr highlighted [select -type Inst -name clkbuf_trunk_* -highlight 1]
    incr highlighted [select -type Inst -name clkbuf_tap_* -highlight 1]
    gui::clear_selections
    puts "clock_picture: $highlighted trunk objects highlighted"
    gui::fit
    save_image -width 800 $::env(PICTURE)
}
gui::show $drawing false
