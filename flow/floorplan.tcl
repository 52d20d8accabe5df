source $::env(FLOW_DIR)/load.tcl

# cell counts for the outline
set swap_targets [lmap pair $::env(SCAN_SWAP) {lindex [split $pair :] 1}]
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set facts [open $stage_dir/cells.tsv w]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        set base [regsub {_ASAP7_75t_\w+$} $name ""]
        if {$count == 0 && $base ni $swap_targets && $name ne $::env(TAP_CELL)} continue
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        puts $facts [join [list $name $count $width $height [$master getType]] "\t"]
    }
}
close $facts

# outline from the cell area
set outline [exec python3 $::env(FLOW_DIR)/plan_floorplan.py $stage_dir/cells.tsv]
puts "outline: $outline"
lassign $outline die_width die_height core_llx core_lly core_urx core_ury
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

save_stage floorplan
