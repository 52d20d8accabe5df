source $::env(FLOW_DIR)/load.tcl

set start_time [clock seconds]
set rules $platform/rcx_patterns.rules
set dbu [$block getDefUnits]

source $::env(FLOW_DIR)/routed_checks.tcl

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

source $::env(FLOW_DIR)/clock_leaves.tcl
set leaves [clock_leaves]
puts "metal_eco: [dict size $leaves] clock leaves"

# hold at FF over a leaf's sinks, on the extracted start
proc leaf_hold {name} {
    global leaves
    set worst 1e9
    foreach inst [lindex [dict get $leaves $name] 1] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set before [check_extracted before]
set summary_lines {}
dict for {key value} $before { lappend summary_lines "before_$key $value" }

# clock of each new register
# The spare flop joins a leaf under the clock gate that the register has in the
# new synthesis, or an ungated leaf, within SPARE_DISTANCE of its clock pin.
# The candidates and the hold at FF over each one's sinks are read on the
# extracted start, ahead of the edits.
set limit [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set choices [dict create]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[lindex $line 0] ne "eco_register"} continue
    lassign [lrange $line 1 end] register spare_name gate
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL"} { error "metal_eco: no spare $spare_name" }
    set here [centre $spare]
    set candidates {}
    dict for {name leaf} $leaves {
        lassign $leaf leaf_gate sinks
        if {$leaf_gate ne $gate} continue
        set reach 1e12
        foreach iterm [[$block findNet $name] getITerms] {
            lassign [$iterm getAvgXY] ok x y
            set reach [expr {min($reach, [distance $here [list $x $y]])}]
        }
        if {$reach <= $limit} {
            set arrival [get_property [get_pins "[[lindex $sinks 0] getName]/CLK"] arrival_min_rise]
            lappend candidates [list [leaf_hold $name] $reach $name $arrival]
        }
    }
    if {[llength $candidates] == 0} {
        error "metal_eco: no leaf under gate '$gate' within $::env(SPARE_DISTANCE) um of $spare_name"
    }
    dict set choices $spare_name $candidates
}
close $edits

global_route -start_incremental

# registers in the fan-in of a flop's data input and the fan-out of its output
proc neighbour_registers {flop} {
    set found {}
    set seen [dict create]
    set queue [list [list [[$flop findITerm D] getNet] in] [list [[$flop findITerm QN] getNet] out]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net way
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $way[$net getName]]} continue
        dict set seen $way[$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop} continue
            if {$way eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                if {[[$inst getMaster] isSequential] && $inst ni $found} { lappend found $inst }
                continue
            }
            foreach other [$inst getITerms] {
                if {$way eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} {
                    lappend queue [list [$other getNet] $way]
                }
            }
        }
    }
    return $found
}

# netlist edits
set used {}
set registers {}
set old_drivers {}
set tied {}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

# a spare leaves its ties; its inputs are connected by the edits that follow
proc eco_spare {name} {
    global block used
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { error "metal_eco: $name is not a spare" }
    if {$name in $used} { error "metal_eco: spare $name is used twice" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    lappend used $name
}

proc eco_connect {inst pin net} {
    global block
    [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc eco_register {register spare {gate ""}} {
    global registers
    lappend registers [list $register $spare $gate]
}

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

# an input of a gate that the change leaves without loads goes to the nearest tie low
set tie_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tielo_* [$inst getName]]} { lappend tie_cells $inst }
}
proc eco_tie {inst pin} {
    global block tie_cells tied
    set inst [$block findInst $inst]
    set here [centre $inst]
    set best {}
    foreach tie $tie_cells {
        set cost [distance $here [centre $tie]]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tie] }
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [[[lindex $best 1] findITerm L] getNet]
    lappend tied "[$inst getName]/$pin"
}

source $::env(ECO_EDITS)
puts "metal_eco: [llength $used] spares used, [llength $registers] registers, [llength $tied] inputs tied"

# chains of the start, and their links
set chain_rows {}
set links {}
set chains [open $::env(SCAN_CHAIN_TABLE)]
while {[gets $chains line] >= 0} {
    lassign [split $line \t] index position name
    if {[llength $chain_rows] > 0 && [lindex $chain_rows end 0] == $index} {
        lappend links [list $index [lindex $chain_rows end 1] $name]
    }
    lappend chain_rows [list $index $name]
}
close $chains

# clock and scan of each new register
set records {}
set chain_inserts {}
foreach entry $registers {
    lassign $entry register spare_name gate
    set spare [$block findInst $spare_name]
    set clock_pin [$spare findITerm CLK]
    set here [centre $spare]
    # The registers that the new one reads and feeds set the clock it needs:
    # leaves whose arrival at FF lies within 10 ps of their mean (the tree's
    # skew bound is 25 ps) keep setup and hold of the new paths near those of
    # its neighbours, and among them the one with the most hold slack is taken.
    set neighbours [neighbour_registers $spare]
    if {[llength $neighbours] == 0} { error "metal_eco: $spare_name reads and feeds no register" }
    set arrivals [lmap inst $neighbours {get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise}]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set candidates [dict get $choices $spare_name]
    set near {}
    set closest {}
    foreach candidate $candidates {
        set skew [expr {abs([lindex $candidate 3] - $target)}]
        if {$skew <= 10.0} { lappend near $candidate }
        if {$closest eq "" || $skew < [lindex $closest 0]} { set closest [list $skew $candidate] }
    }
    if {[llength $near] == 0} { set near [list [lindex $closest 1]] }
    lassign [lindex [lsort -real -decreasing -index 0 $near] 0] hold_before reach leaf arrival
    $clock_pin connect [$block findNet $leaf]
    lappend records [list $register $spare_name $gate $leaf [um $reach] $hold_before [llength $candidates] \
        [format %.1f $target] [format %.1f $arrival] [llength $neighbours]]
    puts "metal_eco: $spare_name for $register takes $leaf (gate '$gate'), [um $reach] um, arrival\
 [format %.1f $arrival] ps at FF against [format %.1f $target] ps at its [llength $neighbours] neighbours,\
 leaf hold [format %.1f $hold_before] ps, [llength $near] of [llength $candidates] candidates near that arrival"

    # scan: the nearest link of a chain between two flops whose clocks arrive
    # within 10 ps of the spare's at FF, so that the scan paths keep their hold
    set best {}
    foreach link $links {
        lassign $link index from to
        set from_inst [$block findInst $from]
        set to_inst [$block findInst $to]
        set cost [expr {[distance $here [centre $from_inst]] + [distance $here [centre $to_inst]]
                        - [distance [centre $from_inst] [centre $to_inst]]}]
        set skew [expr {max(abs([get_property [get_pins "$from/CLK"] arrival_min_rise] - $arrival),
                            abs([get_property [get_pins "$to/CLK"] arrival_min_rise] - $arrival))}]
        if {$skew > 10.0} { set cost [expr {$cost + 1e9}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $from $to] }
    }
    lassign $best cost index from to
    set next_input [[$block findInst $to] findITerm SI]
    set link_net [$next_input getNet]
    [$spare findITerm SI] connect $link_net
    $next_input disconnect
    $next_input connect [[$spare findITerm QN] getNet]
    [$spare findITerm SE] connect [[[$block findInst $to] findITerm SE] getNet]
    lappend chain_inserts [list $index $to $spare_name]
    puts "metal_eco: $spare_name stitched into chain $index between $from and $to,\
 [um [expr {$cost > 1e8 ? $cost - 1e9 : $cost}]] um of added wire[expr {$cost > 1e8 ? ", with more skew" : ""}]"
}

# chain table with the stitched spares
set rows {}
foreach row $chain_rows {
    lassign $row index name
    foreach insert $chain_inserts {
        lassign $insert insert_index next_flop spare_name
        if {$index == $insert_index && $name eq $next_flop} {
            lappend rows [list $index $spare_name]
        }
    }
    lappend rows [list $index $name]
}
set table [open $stage_dir/chains.tsv w]
set position -1
set chain -1
foreach row $rows {
    lassign $row index name
    if {$index != $chain} { set chain $index; set position -1 }
    puts $table [join [list $index [incr position] $name] \t]
}
close $table

# wires of the changed nets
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
set rerouted {}
foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted [$net getName]
}
puts "metal_eco: [llength $rerouted] nets to route again"
set markers [route_changed_nets]

save_stage metal_eco
write_verilog -remove_cells [list $::env(TAP_CELL) {*}[fill_masters]] $stage_dir/$::env(DESIGN_NAME).v

set after [check_extracted after]
dict for {key value} $after { lappend summary_lines "after_$key $value" }

# the new registers and their leaves, on the extracted change
set register_lines {}
foreach record $records {
    lassign $record register spare_name gate leaf reach hold_before candidates target arrival neighbours
    set data [get_pins $spare_name/D]
    set lines [list "register $register" "spare $spare_name" "gate [expr {$gate eq "" ? "none" : $gate}]" \
        "leaf $leaf" "leaf_distance_um $reach" "leaf_candidates $candidates" \
        "leaf_arrival_ff_ps $arrival" "neighbour_arrival_ff_ps $target" "neighbours $neighbours" \
        "leaf_hold_before_ps [format %.1f $hold_before]" "leaf_hold_after_ps [format %.1f [leaf_hold $leaf]]" \
        "register_setup_ps [format %.1f [get_property $data slack_max]]" \
        "register_hold_ps [format %.1f [get_property $data slack_min]]" \
        "register_clock_slew_ps [format %.1f [get_property [get_pins $spare_name/CLK] slew_max]]"]
    lappend register_lines {*}$lines
    puts "metal_eco: [join $lines {, }]"
}

# cells of the start must keep master and place
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "metal_eco: $name was added"
        incr changed
        continue
    }
    lassign [dict get $start_cells $name] master origin
    if {$master ne [[$inst getMaster] getName] || $origin ne [$inst getOrigin]} {
        puts "metal_eco: $name was resized or moved"
        incr changed
    }
}
incr changed [expr {[dict size $start_cells] - [llength [$block getInsts]]}]

set changes [open $stage_dir/rerouted_nets.txt w]
puts $changes [join [lsort $rerouted] \n]
close $changes
lappend summary_lines {*}$register_lines "spares_used [llength $used]" "inputs_tied [llength $tied]" \
    "nets_rerouted [llength $rerouted]" "cells_changed $changed" "router_violations $markers"
write_summary [linsert $summary_lines 0 "state changed"]

if {[failures $after] > [failures $before] || $markers > 0 || $changed > 0} {
    error "metal_eco: [failures $after] violations where the start had [failures $before],\
 $markers router markers, $changed cells added, removed, moved or resized"
}
