source $::env(FLOW_DIR)/load.tcl

# parasitics of the routed wires; the kit has one set of rules, read for both corners
set mode $::env(REPORT_MODE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/setup_${mode}_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/hold_${mode}_ff.rpt
report_clock_skew -digits 1 > $stage_dir/skew_${mode}.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits_${mode}.rpt

set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set summary [open $stage_dir/summary.txt [expr {$mode eq "func" ? "w" : "a"}]]
puts $summary "${prefix}setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "${prefix}setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "${prefix}hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "${prefix}hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
if {$mode eq "func"} {
    set dbu [$block getDefUnits]
    set counts [dict create cells 0 slvt 0 area 0 fill 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        dict incr counts area [expr {[$master getWidth] * [$master getHeight]}]
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    }
    puts $summary "cells [dict get $counts cells]"
    puts $summary "cell_area_um2 [format %.1f [expr {double([dict get $counts area]) / $dbu / $dbu}]]"
    puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
    puts $summary "fill_cells [dict get $counts fill]"

    # leakage of each corner; the sram share comes from their typical views
    foreach scene {ss ff} {
        with_output_to_variable text { report_power -scene $scene -digits 4 }
        if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage]} {
            error "final_report: no total leakage at $scene"
        }
        puts $summary "leakage_${scene}_mw [format %.2f [expr {$leakage * 1e3}]]"
    }
}
close $summary
