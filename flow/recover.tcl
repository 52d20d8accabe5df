source $::env(FLOW_DIR)/load.tcl

set start_time [clock seconds]
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc leakage {scene} {
    with_output_to_variable text { report_power -scene $scene -digits 5 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "recover: no total leakage at $scene"
    }
    return [format %.3f [expr {$watts * 1e3}]]
}

proc figures {} {
    return [list \
        setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] \
        hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1] \
        leakage_ss_mw [leakage ss] \
        leakage_ff_mw [leakage ff]]
}

# worst setup slack at the outputs of a cell and of the cells that drive it,
# since a new threshold changes the cell's delay and the load on its drivers.
# A register's clock pin is left out: its driver is a clock buffer, whose
# slack is that of the worst path of its whole leaf.
proc setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set drivers [list $pin]
        } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        } else {
            continue
        }
        foreach driver $drivers {
            set slack [get_property $driver slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# a register's hold requirement follows its threshold too
proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cells on the paths from the data inputs and to the outputs keep their
# threshold, and so do their registers, so that the port timing that the top
# has integrated does not move.
set kept_cells [dict create]
set data_inputs [get_ports -filter "direction==input" {*}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(clk|scan_en|scan_in)}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
foreach inst [concat [get_fanout -from [get_ports $data_inputs] -only_cells] \
                     [get_fanin -to [get_ports $data_outputs] -only_cells]] {
    dict set kept_cells [get_full_name $inst] 1
}

# The buffers of scan_en keep theirs too: the flow's SDC holds scan_en at 0, so
# its slew is not timed here, and RVT buffers left 148 scan inputs over the
# slew limit in sign-off's check.
foreach inst [get_fanout -from [get_ports scan_en] -only_cells] {
    if {![regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]]} {
        dict set kept_cells [get_full_name $inst] 1
    }
}

# cells of the clock tree keep their threshold, so that its insertion delay stays
proc candidates {from to} {
    global kept_cells
    set list {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match "*_ASAP7_75t_$from" $master]} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL|ICG)} $master]} continue
        if {[regexp {^clk(buf|load)} [get_full_name $inst]]} continue
        # spares keep SPARE_VT, since a change in metal alone cannot move a threshold
        if {[string match spare_* [get_full_name $inst]]} continue
        if {[dict exists $kept_cells [get_full_name $inst]]} continue
        # the kit's RVT view at FF lacks some arcs of XOR and XNOR, which would leave them untimed there
        if {$to eq "R" && [regexp {^XN?OR} $master]} continue
        lappend list [list $inst $master [setup_slack $inst]]
    }
    return [lsort -real -decreasing -index 2 $list]
}

# each cell takes the slower threshold where the slack around it stays above the margin
proc swap_threshold {from to} {
    global setup_margin hold_margin
    set swapped 0
    set kept 0
    foreach candidate [candidates $from $to] {
        lassign $candidate inst master slack
        if {$slack < $setup_margin} {
            incr kept
            continue
        }
        set sequential [regexp {^(SDF|DFF)} $master]
        replace_cell $inst [regsub "_$from\$" $master "_$to"]
        if {[setup_slack $inst] < $setup_margin || ($sequential && [hold_slack $inst] < $hold_margin)} {
            replace_cell $inst $master
            incr kept
        } else {
            incr swapped
        }
    }
    puts "recover: $swapped cells from $from to $to, $kept kept"
    return [list $swapped $kept]
}

set before [figures]
puts "recover: before $before"
puts "recover: [dict size $kept_cells] cells on port paths and of the scan_en tree keep their threshold"
set summary {}
dict for {key value} $before { lappend summary "before_$key $value" }

foreach {from to} $::env(RECOVER_STEPS) {
    lassign [swap_threshold $from $to] swapped kept
    lappend summary "swapped_${from}_to_$to $swapped" "kept_$from $kept"
}

set after [figures]
puts "recover: after $after"
dict for {key value} $after { lappend summary "after_$key $value" }
lappend summary "run_time_s [expr {[clock seconds] - $start_time}]"

# a threshold swap keeps the footprint and the pins, so the routes stand as they are
save_stage recover

set file [open $stage_dir/summary.txt w]
puts $file [join $summary \n]
close $file
