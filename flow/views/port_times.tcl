# "(clk ^) r MIN:MAX f MIN:MAX" of report_arrival and report_required, as {rise_min rise_max fall_min fall_max}
proc edge_times {report clock pin} {
    with_output_to_variable text [list $report -digits 3 $pin]
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_min rise_max fall_min fall_max]} {
        error "$report gives no times of $clock at [get_full_name $pin]"
    }
    list $rise_min $rise_max $fall_min $fall_max
}

proc by_name {objects} {
    lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $objects
}

# inputs by their required times, outputs by their arrivals
proc write_port_times {out clock} {
    puts $out "port\tkind\trise_min\trise_max\tfall_min\tfall_max"
    foreach port [by_name [all_inputs]] {
        if {[get_full_name $port] eq $clock} continue
        puts $out "[get_full_name $port]\trequired\t[join [edge_times report_required $clock $port] \t]"
    }
    foreach port [by_name [all_outputs]] {
        puts $out "[get_full_name $port]\tarrival\t[join [edge_times report_arrival $clock $port] \t]"
    }
}

# earliest and latest arrival of each clock edge at the registers, a model's own tree included
proc write_clock_latency {out clock} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    foreach edge {rise fall} {
        set at [string first "$edge -> $edge" $text]
        if {$at < 0 || ![regexp {\n-+\n\s*(\S+)\s+(\S+)\s+latency} [string range $text $at end] -> low high]} {
            error "report_clock_latency gives no $edge latency of $clock"
        }
        lappend latency $low $high
    }
    puts $out "$clock\tlatency\t[join $latency \t]"
}
