source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]

# the tree is routed on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# sram clock pins
# The builder puts macro clock pins on an early tree of their own. They are
# taken off while the tree is built and hung back on their clock gates after.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend macro_gates [$driver getInst] }
        }
        lappend macro_clocks $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

foreach {iterm net} $macro_clocks {
    $iterm connect $net
}

# the macro pin loads a gate of size 2 with 26 fF, which gives it 125 ps of slew at SS
set gate_master [$db findMaster $::env(CTS_MACRO_GATE)]
foreach gate $macro_gates {
    $gate swapMaster $gate_master
}

# timing against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

# earlier macro clocks
# The sram inputs need 50 ps of hold, and their setup has over 400 ps to
# spare. Each macro gate moves up the tree until its clock pin comes the
# advance earlier at FF, which saves the hold buffers of every macro input.
set advance $::env(CTS_MACRO_ADVANCE)
set moved [open $stage_dir/macro_gates.txt w]
foreach gate $macro_gates {
    set clock_iterm [$gate findITerm CLK]
    set clock_pin [get_pins [$gate getName]/CLK]
    set start [early_arrival $clock_pin ff]
    set target [expr {$start - $advance}]
    set net [$clock_iterm getNet]
    set levels 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![[$buffer getMaster] isBlock] && [[$buffer getMaster] findMTerm A] eq "NULL"} break
        set input [[$buffer findITerm A] getNet]
        set arrival [early_arrival [get_pins [$buffer getName]/A] ff]
        set net $input
        incr levels
        if {$arrival <= $target} break
    }
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts $moved [format "%s\t%d\t%.1f\t%.1f\t%s" [$gate getName] $levels $start \
        [early_arrival $clock_pin ff] [$net getName]]
}
close $moved
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_cts -out_file $stage_dir/cts.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage cts
