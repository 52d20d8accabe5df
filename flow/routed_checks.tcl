# hold ends at FF under a slack, counted from an end report
proc hold_ends_under {margin} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes ff -slack_max $margin -format end -group_path_count 100000
    }
    return [regexp -all -line {^\S+.*\s-?[0-9.]+ \((VIOLATED|MET)\)\s*$} $text]
}

# setup at SS, hold at FF and the limits, on extracted wires
proc check_routed {tag} {
    global stage_dir
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/setup_${tag}_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/hold_${tag}_ff.rpt
    set figures [dict create \
        setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] \
        setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        setup_failing [sta::endpoint_violation_count max] \
        hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1] \
        hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1] \
        hold_failing [sta::endpoint_violation_count min] \
        hold_under_margin [hold_ends_under $::env(ECO_HOLD_MARGIN)]]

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
    foreach key {setup_failing hold_under_margin slew_failing capacitance_failing fanout_failing} {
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

# The port budgets count from the mean clock arrival, which the SDC reads off
# the timer. Read on the wire estimate, it put a port register's hold 2 ps
# above sign-off's, so the SDC is read again on the extracted wires.
proc check_extracted {tag} {
    global rules
    extract_parasitics -ext_model_file $rules -for_timing
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    return [check_routed $tag]
}
