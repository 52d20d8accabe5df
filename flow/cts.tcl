source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]

# the tree is routed on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement
estimate_parasitics -placement

# The builder builds the tree below the taps, gates and all, and balances it
# as one; the trunk is held as it stands.
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
foreach net $trunk_nets {
    unset_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
macro_trunk

# timing against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# tap balance
# Every tap's registers are brought to the mean arrival of the latest tap at
# SS: buffers go in front of the earlier taps, one at a time, while the gap
# is more than half of what the last one added, and the size of the tap cell
# then takes up the rest.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc registers_below {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set pending [lassign $pending driver]
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend registers [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                } else {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

set taps [concat $tap_buffers $gate_taps]
set tap_registers [dict create]
set tap_means [dict create]
foreach tap $taps {
    dict set tap_registers $tap [registers_below $tap]
    dict set tap_means $tap [mean_arrival [dict get $tap_registers $tap]]
}
set target [tcl::mathfunc::max {*}[dict values $tap_means]]
set pads 0
foreach tap $taps {
    set registers [dict get $tap_registers $tap]
    set mean [dict get $tap_means $tap]
    set input [expr {[$tap findITerm A] ne "NULL" ? "A" : "CLK"}]

    # whole buffers while the gap is more than half of what one adds
    set step $::env(CLOCK_PAD_DELAY)
    set index 0
    while {$target - $mean > $step / 2 && $index < $::env(CLOCK_PAD_LIMIT)} {
        lassign [inst_centre $tap] x y
        set name clkbuf_pad_[regsub -all {\W} [$tap getName] _]_$index
        set pad [insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins [get_pins [$tap getName]/$input] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name [string map {clkbuf_ clknet_} $name]]
        detailed_placement
        estimate_parasitics -placement
        set before $mean
        set mean [mean_arrival $registers]
        set step [expr {$mean - $before}]
        incr index
        incr pads
    }

    # then the size of the last pad buffer, or of the tap cell, that brings its mean nearest the target
    set sized $tap
    set family [expr {$input eq "A" ? $::env(CLOCK_TAP_SIZES) : $::env(CLOCK_GATE_TAP_SIZES)}]
    if {$index > 0} {
        set sized $pad
        set family $::env(CLOCK_TAP_SIZES)
    }
    set best [list [expr {abs($target - $mean)}] [[$sized getMaster] getName] $mean]
    foreach size $family {
        if {$size eq [[$sized getMaster] getName]} continue
        $sized swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set trial [mean_arrival $registers]
        if {abs($target - $trial) < [lindex $best 0]} { set best [list [expr {abs($target - $trial)}] $size $trial] }
    }
    $sized swapMaster [$db findMaster [lindex $best 1]]
    set mean [lindex $best 2]
    puts [format "cts: tap %s, %d registers, mean %.1f ps at SS, %d pad buffers, %s" [$tap getName] \
        [llength $registers] $mean $index [lindex $best 1]]
}
detailed_placement
estimate_parasitics -placement

# each arm's delay, from the clock pin to the input of its tap
set report [open $stage_dir/trunk_arms.txt w]
foreach tap $taps {
    set input [expr {[$tap findITerm A] ne "NULL" ? "A" : "CLK"}]
    set pin [get_pins [$tap getName]/$input]
    lassign [inst_centre $tap] x y
    puts $report [format "%s\t%.2f\t%.2f\t%.1f\t%.1f" [$tap getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [late_arrival $pin] [mean_arrival [dict get $tap_registers $tap]]]
}
close $report
puts [format "cts: taps balanced to %.1f ps with %d pad buffers" $target $pads]

# macro lead
# Each sram is clocked ahead of the registers that drive its inputs by at least
# CLOCK_MACRO_LEAD at FF, since its inputs need 50 ps of hold. Where the trunk
# leaves less, those registers are clocked later from leaves of their own, one
# buffer at a time, instead of hold buffers on the 64-bit buses.
proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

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
        set latest [expr {max($latest, [early_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] ff])}]
    }
    return $latest
}

set report [open $stage_dir/macro_clocks.txt w]
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [macro_drivers $inst]
    set clock [macro_clock $inst]
    for {set round 0} {$round <= $::env(CLOCK_MACRO_ROUNDS)} {incr round} {
        set short {}
        set lead 1e9
        foreach register $registers {
            set arrival [early_arrival [get_pins $register] ff]
            set lead [expr {min($lead, $arrival - $clock)}]
            if {$arrival - $clock < $::env(CLOCK_MACRO_LEAD)} { lappend short $register }
        }
        if {[llength $short] == 0 || $round == $::env(CLOCK_MACRO_ROUNDS)} break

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
puts "cts: $delayed lead buffers"

# The repairs size every cell together for slack and area. The tree's cells are
# held from here on, so that they keep the balance set above.
set tree_cells 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
        set_dont_touch [get_cells [$inst getName]]
        incr tree_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
puts "cts: $tree_cells cells of the tree held"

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
