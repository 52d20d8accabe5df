source $::env(FLOW_DIR)/load.tcl

set start_time [clock seconds]
set rules $platform/rcx_patterns.rules
set edits [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""}]

source $::env(FLOW_DIR)/routed_checks.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set balance [expr {$::env(ECO_CLOCK_BALANCE_BAND) ne ""}]

set before [check_extracted before]
set summary_lines {}
dict for {key value} $before { lappend summary_lines "before_$key $value" }

# Hold is mended to ECO_HOLD_REPAIR_AIM above the margin wherever an end is
# under that aim. The ends moved by up to 0.9 ps once their nets were routed
# again, and a change in metal alone, which adds no hold cell, moved the ports'
# ends by 1.0 ps because the register that their budgets count from changed.
set hold_aim [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_REPAIR_AIM)}]
set hold_short [expr {[dict get $before hold_wns_ps] < $hold_aim}]
set shift_hold_short [expr {[dict get $before shift_hold_wns_ps] < $hold_aim}]

# a clean database is passed on as a copy of its file, so the final views stay byte for byte
if {[failures $before] == 0 && !$edits && !$balance && !$hold_short && !$shift_hold_short} {
    puts "eco: no setup, hold, slew, capacitance or fanout violation in mode func or shift, database unchanged"
    file copy -force $::env(STAGE_INPUT) $stage_dir/eco.odb
    file copy -force [file rootname $::env(STAGE_INPUT)].def $stage_dir/eco.def

    # the copies keep the date of the routed files, which would leave the stage out of date
    file mtime $stage_dir/eco.odb [clock seconds]
    file mtime $stage_dir/eco.def [clock seconds]
    write_summary [linsert $summary_lines 0 "state unchanged"]
    exit
}

# cells and connections before the round
set old_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set old_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set old_nets [$net getName] [net_pins $net]
}

# clock balance
# With ECO_CLOCK_BALANCE_BAND set, the cells of the clock tree are sized on
# the extracted wires (balance_tree in clock_tree.tcl) before the repair, which
# then mends every mode as after edits.
set sized {}
if {$balance} {
    set sized [balance_tree $::env(ECO_CLOCK_BALANCE_BAND)]
}
set mend_all [expr {$edits || [llength $sized] > 0}]

# repair
# Cells are sized and buffered only. Logic is not rebuilt and the clock tree
# keeps its structure (the balance above only sizes its cells), so that the
# frozen logic checks still hold.
remove_fillers
global_route -start_incremental
if {$edits} {
    source $::env(ECO_EDITS)
}
if {$mend_all || [dict get $before slew_failing] + [dict get $before capacitance_failing]
        + [dict get $before fanout_failing] > 0} {
    with_scan_enable_free {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }
}
if {$mend_all || [dict get $before setup_failing] > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_remap -skip_cell_moves -skip_last_gasp
}
# hold is mended at every end under the aim, and only up to it
if {$mend_all || $hold_short} {
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only -hold_beyond 0 -skip_cell_moves
}

# hold in mode shift
# The repair in shift guards the setup of shift alone, so func setup is
# timed again afterwards and repaired if an end now fails.
if {$mend_all || $shift_hold_short} {
    read_constraints $::env(ECO_SHIFT_SDC)
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only -hold_beyond 0 -skip_cell_moves
    read_constraints $::env(FLOW_SDC)
    if {[sta::endpoint_violation_count max] > 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_remap -skip_cell_moves -skip_last_gasp
    }
}

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        incr added
    } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $old_cells $name] 1] ne [$inst getOrigin]} {
        incr moved
    } else {
        continue
    }
    dict set touched $name 1
}
puts "eco: $added cells added, $resized resized, $moved moved by the repair"

# only new and changed cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $touched [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the decaps carry M1 shapes, so the rows are filled again before the route
filler_placement [fill_masters]
global_connect
check_placement -verbose

# wires of changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

set markers [route_changed_nets]

# the database is written before extraction, which drops the router's patches
save_stage eco

set after [check_extracted after]
dict for {key value} $after { lappend summary_lines "after_$key $value" }
lappend summary_lines "cells_added $added" "cells_resized $resized" "cells_moved $moved" \
    "nets_rerouted $rerouted" "router_violations $markers"
write_summary [linsert $summary_lines 0 "state repaired"]

if {[failures $after] > 0 || $markers > 0} {
    error "eco: [failures $after] violations and $markers router markers left after the round"
}
