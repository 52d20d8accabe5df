# Procs shared by the clock tree stage and the clock report.

# early and late arrival of the rising clock edge at a pin, in ps, in a scene;
# empty where the clock does not reach the pin
proc clock_arrival {pin scene} {
    set clock [get_name [lindex [all_clocks] 0]]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# the same, where a missing arrival is an error
proc clock_arrival_at {pin scene} {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq {}} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return $arrival
}

# The cells of the clock tree: every buffer, inverter and clock gate reached
# from the clock port. The walk stops at registers and macros.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set clock [get_name [lindex [all_clocks] 0]]
    set cells {}
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cells
}

# Sizes each cell of the tree, from the root down, so that the mean late
# arrival at SS of the registers below it comes nearest the mean of all
# registers, where it lies more than band ps away. Buffers take the sizes of
# ECO_CLOCK_BALANCE_BUFFERS and clock gates those of ECO_CLOCK_BALANCE_GATES;
# a cell above more than half of the registers, and the sram branch, keep
# theirs. The mean is taken over ECO_CLOCK_BALANCE_SAMPLE registers spread
# over those below a cell. Held cells are released for the swap and held again. Returns the
# cells sized.
proc balance_tree {band} {
    set db [ord::get_db]
    set cells [clock_tree_cells]
    set below [dict create]
    foreach inst [lreverse $cells] {
        set registers {}
        set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $below $load]} {
                lappend registers {*}[dict get $below $load]
            } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
                lappend registers [$load getName]/[[$iterm getMTerm] getName]
            }
        }
        dict set below $inst $registers
    }
    set all_registers [dict get $below [lindex $cells 0]]
    set target [late_mean [get_pins $all_registers]]
    set sized {}
    foreach inst $cells {
        set name [$inst getName]
        set registers [dict get $below $inst]
        if {[llength $registers] == 0 || [llength $registers] > [llength $all_registers] / 2} continue
        if {[string match clkbuf_macro_* $name]} continue
        set sample [sample_of $registers]
        set mean [late_mean $sample]
        if {abs($mean - $target) <= $band} continue
        set master [[$inst getMaster] getName]
        set family [expr {[string match ICG* $master] ? $::env(ECO_CLOCK_BALANCE_GATES) : $::env(ECO_CLOCK_BALANCE_BUFFERS)}]
        if {$master ni $family} continue
        set held [$inst isDoNotTouch]
        if {$held} { unset_dont_touch [get_cells $name] }
        set best [list [expr {abs($mean - $target)}] $master $mean]
        foreach size $family {
            if {$size eq $master} continue
            $inst swapMaster [$db findMaster $size]
            set trial [late_mean $sample]
            if {abs($trial - $target) < [lindex $best 0]} { set best [list [expr {abs($trial - $target)}] $size $trial] }
        }
        $inst swapMaster [$db findMaster [lindex $best 1]]
        if {$held} { set_dont_touch [get_cells $name] }
        if {[lindex $best 1] ne $master} {
            lappend sized $inst
            puts [format "balance: %s %s to %s, %d registers from %.1f to %.1f ps at SS" $name $master \
                [lindex $best 1] [llength $registers] $mean [lindex $best 2]]
        }
    }
    puts [format "balance: tree balanced to %.1f ps at SS, %d cells sized" $target [llength $sized]]
    return $sized
}

# up to ECO_CLOCK_BALANCE_SAMPLE pins spread evenly over a list of register clock pins
proc sample_of {registers} {
    set count [llength $registers]
    set step [expr {max(1.0, $count / double($::env(ECO_CLOCK_BALANCE_SAMPLE)))}]
    set sample {}
    for {set index 0.0} {int($index) < $count} {set index [expr {$index + $step}]} {
        lappend sample [get_pins [lindex $registers [expr {int($index)}]]]
    }
    return $sample
}

# mean late arrival at SS over pins
proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [lindex [clock_arrival_at $pin ss] 1]}] }
    return [expr {$sum / [llength $pins]}]
}
