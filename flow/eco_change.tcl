source $::env(FLOW_DIR)/load.tcl

set start_time [clock seconds]
set rules $platform/rcx_patterns.rules

set fill_masters [fill_masters]
proc is_fill {inst} {
    global fill_masters
    return [expr {[[$inst getMaster] getName] in $fill_masters}]
}

# cells and connections of the start
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_pins $net]
}

# endpoints of the change, timed on the extracted start
set endpoints {}
foreach line [split [read [open $::env(ECO_EDITS)]] \n] {
    if {[lindex $line 0] ne "eco_rewire"} continue
    lappend endpoints [string map {[ \\[ ] \\]} [lindex $line 1]]/[lindex $line 2]
}
proc report_endpoints {tag} {
    global endpoints stage_dir
    set pins [get_pins $endpoints]
    report_checks -path_delay max -scenes ss -to $pins -group_path_count [llength $endpoints] \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $stage_dir/endpoints_setup_${tag}.rpt
    report_checks -path_delay min -scenes ff -to $pins -group_path_count [llength $endpoints] \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $stage_dir/endpoints_hold_${tag}.rpt
}
extract_parasitics -ext_model_file $rules -for_timing
report_endpoints before

global_route -start_incremental

# netlist edits
set db [ord::get_db]
set new_cells {}
set old_drivers {}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_cell {name master} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
}

proc eco_connect {inst pin net} {
    global block
    [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

# the endpoint leaves its old cone, which is swept below
proc eco_rewire {inst pin net} {
    global block old_drivers
    set iterm [[$block findInst $inst] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    foreach driver [$old getITerms] {
        if {[$driver isOutputSignal]} { lappend old_drivers [[$driver getInst] getName] }
    }
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells copied from the new netlist"

# gates left without loads
# The sweep walks back from the old drivers of the rewired endpoints and stops
# at registers, macros and any gate that still drives a load.
proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}

set removed {}
set queue $old_drivers
while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [has_loads $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend queue [[$iterm getInst] getName] }
        }
    }
}
puts "eco: [llength $removed] gates without loads removed"

# placement
# Each new cell goes to the nearest stretch of fill that can take it, and only
# the fill under it is removed. Every other cell keeps its place.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set fill_by_y [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend fill_by_y [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# stretches of fill in a row, as {xmin xmax {cells}}
proc fill_runs {y xmin xmax} {
    global fill_by_y
    if {![dict exists $fill_by_y $y]} { return {} }
    set runs {}
    set current {}
    foreach cell [lsort -integer -index 0 [dict get $fill_by_y $y]] {
        lassign $cell low high inst
        if {$low < $xmin || $high > $xmax} continue
        if {[llength $current] > 0 && [lindex $current 1] == $low} {
            lset current 1 $high
            lset current 2 [concat [lindex $current 2] [list $inst]]
        } else {
            if {[llength $current] > 0} { lappend runs $current }
            set current [list $low $high [list $inst]]
        }
    }
    if {[llength $current] > 0} { lappend runs $current }
    return $runs
}

proc cell_target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            if {[$peer getPlacementStatus] eq "UNPLACED"} continue
            set box [$peer getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { error "eco: [$inst getName] has no placed neighbour" }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set fill_removed {}
proc place_near {inst} {
    global rows site_width fill_by_y fill_removed block
    lassign [cell_target $inst] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row row_y row_xmin row_xmax orient
        set dy [expr {abs($row_y - $y)}]
        if {[llength $best] > 0 && $dy >= [lindex $best 0]} continue
        foreach run [fill_runs $row_y $row_xmin $row_xmax] {
            lassign $run low high
            if {$high - $low < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {max($low, min($high - $width, $left))}]
            set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                set best [list $cost $left $row_y $orient $run]
            }
        }
    }
    if {[llength $best] == 0} { error "eco: no fill can take [$inst getName]" }
    lassign $best cost left row_y orient run
    set right [expr {$left + $width}]
    set kept {}
    foreach cell [dict get $fill_by_y $row_y] {
        lassign $cell low high fill
        if {$high > $left && $low < $right} {
            if {$fill ne ""} {
                lappend fill_removed [$fill getName]
                odb::dbInst_destroy $fill
            }
            # what the removed fill leaves beside the cell stays free for the next cell
            if {$low < $left} { lappend kept [list $low $left {}] }
            if {$high > $right} { lappend kept [list $right $high {}] }
        } else {
            lappend kept $cell
        }
    }
    dict set fill_by_y $row_y $kept
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $cost
}

set distances {}
foreach inst $new_cells {
    lappend distances [place_near $inst]
}
puts "eco: new cells placed, farthest [expr {[tcl::mathfunc::max 0 {*}$distances] / 1000.0}] um from its target"

# the free space beside the new cells is filled again
filler_placement $fill_masters
global_connect

# repairs
# Only the nets that the edits made or touched may be buffered, and only new
# cells resized, so the rest of the layout stays as it was released.
proc changed_nets {} {
    global block start_nets
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

proc new_logic {} {
    global block start_cells fill_masters
    set cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        if {[[$inst getMaster] getName] in $fill_masters} continue
        lappend cells $inst
    }
    return $cells
}

set free_nets [lmap net [changed_nets] { $net getName }]
set free_cells [lmap inst [new_logic] { $inst getName }]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $free_nets} continue
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[$inst getName] in $free_cells} continue
    $inst setDoNotTouch 1
}

estimate_parasitics -global_routing
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_remap -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -hold_beyond 0 -skip_cell_moves

foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# buffers of the repair go to fill as the copied cells did
set repair_cells {}
foreach inst [new_logic] {
    if {[$inst getName] in $free_cells} continue
    lappend repair_cells $inst
    place_near $inst
}
puts "eco: [llength $repair_cells] cells added by the repair"
filler_placement $fill_masters
global_connect
check_placement -verbose

# wires of the changed nets
set rerouted 0
foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

set markers [route_changed_nets]

# the database is written before extraction, which drops the router's patches
save_stage eco_change

# cells of the start that are gone or changed, for the frozen placement check
# The filler can give a new fill cell the name of a removed one, which is then
# counted as removed and added.
set gone [lsort -unique [concat $removed $fill_removed]]
set resized {}
set moved {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || $name in $gone} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master origin
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {$origin ne [$inst getOrigin]} {
        lappend moved $name
    }
}
# sign-off's placement check counts logic cells only, so the fill goes to a list of its own
set changes [open $stage_dir/changed_cells.txt w]
foreach name [lsort -unique [concat $removed $resized $moved]] { puts $changes $name }
close $changes
set changes [open $stage_dir/fill_removed.txt w]
foreach name [lsort -unique $fill_removed] { puts $changes $name }
close $changes

extract_parasitics -ext_model_file $rules -for_timing
report_endpoints after
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set figures [list \
    "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]" \
    "setup_failing [sta::endpoint_violation_count max]" \
    "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]" \
    "hold_failing [sta::endpoint_violation_count min]" \
    "slew_failing [sta::max_slew_violation_count]" \
    "capacitance_failing [sta::max_capacitance_violation_count]" \
    "fanout_failing [sta::max_fanout_violation_count]" \
    "cells_copied [llength $new_cells]" \
    "cells_repair [llength $repair_cells]" \
    "cells_added $added" \
    "cells_removed [llength $gone]" \
    "gates_removed [llength $removed]" \
    "fill_removed [llength [lsort -unique $fill_removed]]" \
    "cells_resized [llength $resized]" \
    "cells_moved [llength $moved]" \
    "nets_rerouted $rerouted" \
    "router_violations $markers" \
    "run_time_s [expr {[clock seconds] - $start_time}]"]
set summary [open $stage_dir/summary.txt w]
puts $summary [join $figures \n]
close $summary
puts "eco: [join $figures {, }]"

set failing 0
foreach key {setup_failing hold_failing slew_failing capacitance_failing fanout_failing router_violations} {
    foreach line $figures {
        if {[lindex $line 0] eq $key} { incr failing [lindex $line 1] }
    }
}
if {[llength $resized] + [llength $moved] > 0} {
    error "eco: [llength $resized] cells of the start resized and [llength $moved] moved"
}
if {$failing > 0} {
    error "eco: $failing violations and router markers left after the change"
}
