# hold ends at FF under a slack, counted from an end report
proc hold_ends_under {margin} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes ff -slack_max $margin -format end -group_path_count 100000
    }
    return [regexp -all -line {^\S+.*\s-?[0-9.]+ \((VIOLATED|MET)\)\s*$} $text]
}

# slack figures of the mode read last
proc slack_figures {{prefix ""}} {
    dict create \
        ${prefix}setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] \
        ${prefix}setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        ${prefix}setup_failing [sta::endpoint_violation_count max] \
        ${prefix}hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1] \
        ${prefix}hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1] \
        ${prefix}hold_failing [sta::endpoint_violation_count min] \
        ${prefix}hold_under_margin [hold_ends_under $::env(ECO_HOLD_MARGIN)]
}

# setup at SS, hold at FF and the limits, on extracted wires
proc check_routed {tag} {
    global stage_dir
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/setup_${tag}_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/hold_${tag}_ff.rpt
    set figures [slack_figures]

    # the limits hold on the scan_en tree too, which the SDC holds at 0
    with_scan_enable_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits_${tag}.rpt
        dict set figures slew_failing [sta::max_slew_violation_count]
        dict set figures capacitance_failing [sta::max_capacitance_violation_count]
        dict set figures fanout_failing [sta::max_fanout_violation_count]
    }
    puts "routed: $tag $figures"
    return $figures
}

proc failures {figures} {
    set count 0
    foreach key {setup_failing hold_under_margin slew_failing capacitance_failing fanout_failing
                 shift_setup_failing shift_hold_under_margin} {
        incr count [dict get $figures $key]
    }
    return $count
}

proc write_summary {lines} {
    global stage_dir start_time
    lappend lines "run_time_s [expr {[clock seconds] - $start_time}]"
    set summary [open $stage_dir/summary.txt w]
    puts $summary [join $lines \n]
    close $summary
}

# While the SDC is read the timer lists the FF scene alone, so that
# at_mean_arrival takes the register nearest the mean at FF, as sign-off does
# in its session of one corner. With both scenes it takes the register nearest
# both means. The budgets of setup at SS then count from that register too.
proc read_constraints {file} {
    rename ::sta::scenes ::sta::session_scenes
    proc ::sta::scenes {} { list [::sta::find_scene ff] }
    set failed [catch {
        # a mode's SDC is read over the last one, and only func holds scan_en
        unset_case_analysis [get_ports scan_en]
        read_sdc $file
        set clock [get_name [lindex [all_clocks] 0]]
        set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
        set mean [mean_clock_arrival $clock]
    } message options]
    rename ::sta::scenes {}
    rename ::sta::session_scenes ::sta::scenes
    if {$failed} {
        return -options $options $message
    }
    set_propagated_clock [all_clocks]
    return [dict create budget_register $reference mean_arrival_ff_ps [format %.2f $mean]]
}

# both modes on the extracted wires, func last for the repair
# The SDC is read again after the extraction, because the port budgets count
# from clock arrivals on the wires.
proc check_extracted {tag} {
    global rules stage_dir
    extract_parasitics -ext_model_file $rules -for_timing

    set shift [dict create]
    dict for {key value} [read_constraints $::env(ECO_SHIFT_SDC)] { dict set shift shift_$key $value }
    report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/hold_${tag}_shift_ff.rpt
    set shift [dict merge $shift [slack_figures shift_]]
    puts "routed: $tag $shift"

    set budgets [read_constraints $::env(FLOW_SDC)]
    return [dict merge [check_routed $tag] $budgets $shift]
}
