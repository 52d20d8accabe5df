source $::env(FLOW_DIR)/load.tcl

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

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# timing against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# macro clock branch
# One buffer a half, on the net after the root buffer, drives the macro gates of
# that half. The gates leave the register tree's nets as the builder balanced
# them, and the macros are clocked ahead of the registers that drive them: the
# sram inputs need 50 ps of hold, and their setup has over 400 ps to spare.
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

# advance of each macro clock over the median register clock at FF
proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend register_arrivals [early_arrival [get_pins [$inst getName]/CLK] ff]
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set report [open $stage_dir/macro_clocks.txt w]
puts $report [format "registers\t%d\t%.1f\t%.1f\t%.1f" [llength $register_arrivals] \
    [lindex $register_arrivals 0] $median [lindex $register_arrivals end]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} continue
        set arrival [early_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] ff]
        puts $report [format "%s/%s\t%.1f\t%.1f" [$inst getName] [[$iterm getMTerm] getName] \
            $arrival [expr {$median - $arrival}]]
    }
}
close $report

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
