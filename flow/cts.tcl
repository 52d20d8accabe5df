source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

set db [ord::get_db]

# the tree is routed on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# sram clock gates
# The builder would balance the macro gates with the registers. They are taken
# off while the tree is built and hung on a branch of their own after it.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [lsearch -exact $macro_gates [$driver getInst]] < 0} {
                lappend macro_gates [$driver getInst]
            }
        }
    }
}
foreach gate $macro_gates {
    [$gate findITerm CLK] disconnect
}
puts "cts: [llength $macro_gates] macro clock gates taken off"

# spares
# The builder judges the room in the rows from the cells that it may not move,
# and the fixed spare clusters turned that judgement: with them its leaves
# aimed at a sharper slew and it built 1,076 buffers, without them 689 (clock
# tree record of release 1.6). It is given the spares as placed cells, and
# they go back to their places, fixed, before anything is legalized.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares [list $inst [$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

set moved 0
foreach spare $spares {
    lassign $spare inst location status
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}
puts "cts: [llength $spares] spares back in place, $moved of them moved by the builder"

# timing against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# macro clock branch
# One buffer a half, on the net after the root buffer, drives the macro gates of
# that half, so that the macros are clocked ahead of the registers that drive
# them: the sram inputs need 50 ps of hold, and their setup has over 400 ps to
# spare.
set clock_port [$block findBTerm clk]
set root_buffer ""
foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_buffer [$iterm getInst] }
}
set root_net [[$root_buffer findITerm Y] getNet]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set gate_master [$db findMaster $::env(CTS_MACRO_GATE)]
foreach half {north south} {
    set members {}
    set x_sum 0
    set y_sum 0
    foreach gate $macro_gates {
        set location [$gate getLocation]
        set is_north [expr {[lindex $location 1] >= $middle}]
        if {$is_north != ($half eq "north")} continue
        lappend members $gate
        incr x_sum [lindex $location 0]
        incr y_sum [lindex $location 1]
    }
    if {[llength $members] == 0} continue
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$half]
    $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$half]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach gate $members {
        # the macro pin loads the gate with 26 fF, which gives a size 2 gate 125 ps of slew at SS
        $gate swapMaster $gate_master
        [$gate findITerm CLK] connect $net
    }
    puts "cts: [llength $members] macro gates on clknet_macro_$half"
}
global_connect
detailed_placement
estimate_parasitics -placement

# sram hold
# Each sram's inputs need 50 ps of hold, which the registers that drive them
# meet where they are clocked CLOCK_MACRO_LEAD after the sram at FF. With
# CLOCK_SRAM_HOLD = leaves, registers short of that are clocked later from
# leaves of their own, one buffer at a time; with buffers, the hold repair
# puts buffers on the sram inputs. The lead is reported either way.
proc macro_drivers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $::env(CTS_MACRO_CLOCK_PINS)} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach cell [get_fanin -to $pin -only_cells -startpoints_only -flat] {
            set clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock ne "" && [lsearch -exact $registers [get_full_name $clock]] < 0} {
                lappend registers [get_full_name $clock]
            }
        }
    }
    return $registers
}

proc macro_clock {inst} {
    set latest 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [lindex [clock_arrival_at $pin ff] 0])}]
    }
    return $latest
}

if {$::env(CLOCK_SRAM_HOLD) ni {leaves buffers}} {
    error "cts: CLOCK_SRAM_HOLD is $::env(CLOCK_SRAM_HOLD), not leaves or buffers"
}
set rounds [expr {$::env(CLOCK_SRAM_HOLD) eq "leaves" ? $::env(CLOCK_MACRO_ROUNDS) : 0}]
set report [open $stage_dir/macro_clocks.txt w]
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [macro_drivers $inst]
    set clock [macro_clock $inst]
    for {set round 0} {$round <= $rounds} {incr round} {
        set short {}
        set lead 1e9
        foreach register $registers {
            set arrival [lindex [clock_arrival_at [get_pins $register] ff] 0]
            set lead [expr {min($lead, $arrival - $clock)}]
            if {$arrival - $clock < $::env(CLOCK_MACRO_LEAD)} { lappend short $register }
        }
        if {[llength $short] == 0 || $round == $rounds} break

        # one buffer for the short registers of each clock net
        set by_net [dict create]
        foreach register $short {
            dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $register]]] $register
        }
        dict for {net pins} $by_net {
            set name clkbuf_lead_[regsub -all {\W} [$inst getName] _]_$delayed
            insert_buffer -buffer_cell $::env(CLOCK_LEAD_BUFFER) -load_pins [get_pins $pins] \
                -buffer_name $name -net_name [string map {clkbuf_ clknet_} $name]
            incr delayed
        }
        detailed_placement
        estimate_parasitics -placement
    }
    puts $report [format "%s\t%d\t%.1f\t%.1f" [$inst getName] [llength $registers] $clock $lead]
    puts [format "cts: %s clocked at %.1f ps at FF, %.1f ps ahead of its %d input registers" \
        [$inst getName] $clock $lead [llength $registers]]
}
close $report
puts "cts: sram hold by $::env(CLOCK_SRAM_HOLD), $delayed lead buffers"

# The repairs size every cell together for slack and area. The tree's cells are
# held from here on, so that they keep the balance set above.
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
    set_dont_touch [get_cells [$inst getName]]
}
puts "cts: [llength $tree_cells] cells of the tree held"

estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -hold_beyond 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_cts -out_file $stage_dir/cts.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage cts
