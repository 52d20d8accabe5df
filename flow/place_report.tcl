source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDefUnits]
estimate_parasitics -placement

# timing: setup at the slow corner, hold at the fast one for information
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $stage_dir/hold_ff.rpt
set summary [open $stage_dir/summary.txt w]
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"

# cells and threshold voltages
set counts [dict create cells 0 slvt 0 area 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr counts cells
    dict incr counts area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
}
puts $summary "cells [dict get $counts cells]"
puts $summary "cell_area_um2 [format %.1f [expr {double([dict get $counts area]) / $dbu / $dbu}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
close $summary
report_design_area

# placed cells for the density by region
set cells [open $stage_dir/cells.tsv w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $cells [join [list [$inst getName] [[$inst getMaster] getType] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]] "\t"]
}
close $cells
set core [$block getCoreArea]
exec python3 $::env(FLOW_DIR)/region_density.py $stage_dir/cells.tsv $stage_dir/density.txt \
    {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]

# static drop with the power spread evenly by cell area, at the typical supply.
# default activity puts up to 180 uW on single adder cells, which no workload
# shows, so the drop by workload is left to sign-off.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power $::env(PDN_MACRO_POWER)
    } else {
        set power [expr {$::env(PDN_CELL_POWER) * [$master getWidth] * [$master getHeight] / $cell_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
foreach {net volts} [list VDD $::env(PDN_SUPPLY) VSS 0] {
    set points [open $stage_dir/sources_$net.csv w]
    set feeds [open $::env(PDN_SOURCES)]
    while {[gets $feeds line] >= 0} {
        lassign [split $line "\t"] name layer x y
        if {$name eq $net} { puts $points "$x,$y,1,$volts" }
    }
    close $feeds
    close $points
    analyze_power_grid -net $net -corner ss -vsrc $stage_dir/sources_$net.csv \
        -voltage_file $stage_dir/ir_$net.csv
}

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
