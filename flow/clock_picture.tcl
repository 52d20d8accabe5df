source $::env(FLOW_DIR)/picture_layout.tcl
set block [ord::get_db_block]

# the tree's nets above its leaves, the sram branch and the lead leaves, over the rest
set upper {}
set leaf_nets 0
set other_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match clknet_leaf_* $name]} {
        incr leaf_nets
    } elseif {[string match clknet_* $name]} {
        lappend upper $name
    } else {
        incr other_nets
    }
}
puts "clock_picture: [llength $upper] clock nets above the leaves, $leaf_nets leaf nets, $other_nets other clock nets"

# Highlights need the window, so it is opened offscreen for the drawing alone.
# Every clock net is drawn in one dim colour and the nets above the leaves,
# the sram branch and the lead leaves among them, over it in yellow
# (highlight group 1).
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
    set highlighted 0
    foreach name $upper {
        incr highlighted [select -type Net -name $name -highlight 1]
    }
    gui::clear_selections
    puts "clock_picture: $highlighted nets highlighted"
    gui::fit
    save_image -width 800 $::env(PICTURE)
}
gui::show $drawing false
