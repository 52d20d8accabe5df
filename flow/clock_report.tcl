source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# parasitics of the routed wires, from the kit's one set of rules for both
# corners; before routing, the estimate that load.tcl has made stands
set wires estimated
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set wires extracted
        break
    }
}
if {$wires eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# clock tree cells, by kind; a gate counts as a macro gate where it drives a macro pin
set counts [dict create clock_buffers 0 clock_inverters 0 register_clock_gates 0 macro_clock_gates 0]
foreach inst [clock_tree_cells] {
    set cell [sta::db_inst_to_sta $inst]
    if {[get_property $cell is_buffer]} {
        dict incr counts clock_buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts clock_inverters
    } elseif {[get_property $cell is_clock_gate]} {
        set kind register_clock_gates
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { set kind macro_clock_gates }
        }
        dict incr counts $kind
    }
}

# register clock arrivals
# Flip-flops whose clock pin the clock does not reach, the spare flops with
# their clock tied low, are counted apart and left out of every figure.
set arrivals [dict create]
set clock_pins [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name [get_property $pin instance]]
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    set ss [clock_arrival $pin ss]
    set ff [clock_arrival $pin ff]
    if {$ss eq {} || $ff eq {}} {
        incr unclocked
        continue
    }
    dict set arrivals $name [concat $ss $ff]
    dict set clock_pins [get_full_name $pin] $name
}
if {[dict size $arrivals] == 0} {
    error "clock_report: the clock reaches no register"
}
set columns {ss_early ss_late ff_early ff_late}

# registers clocked late on purpose from leaves of their own (the lead buffers
# of the clock tree stage), counted and reported apart
set lead [dict create]
dict for {name values} $arrivals {
    foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_lead_* [[$iterm getInst] getName]]} {
            dict set lead $name $values
        }
    }
}

# port registers
# Registers that capture from an input port or launch to an output port
# through gates alone. The scan ports carry data in shift only, and scan_en is
# held by case analysis, so they are left out, as the recover stage does.
set sources {}
foreach port [all_inputs -no_clocks] {
    if {[regexp {^scan_in} [get_full_name $port]]} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend sources $port
}
set sinks [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
set capture {}
foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $arrivals $name] && $name ni $capture} { lappend capture $name }
}
set launch {}
foreach pin [get_fanin -to [get_ports $sinks] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name] && [dict get $clock_pins $name] ni $launch} {
        lappend launch [dict get $clock_pins $name]
    }
}
set port_registers [lsort -unique [concat $capture $launch]]
if {[llength $port_registers] == 0} {
    error "clock_report: no register on a port path"
}

# macro clock pins and the registers that drive the inputs each one checks
# The input pins of a clock are those whose setup and hold arcs start at it.
set macro_rows {}
set sram_drivers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [sta::db_inst_to_sta $inst]
    set checked [dict create]
    set clocks [dict create]
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin direction] ne "input"} continue
        foreach edge [get_timing_edges -to $pin] {
            set from [get_property $edge from_pin]
            if {[get_full_name [get_property $from instance]] eq [get_full_name $macro]} {
                dict set clocks [get_property $from name] $from
                dict lappend checked [get_property $from name] $pin
            }
        }
    }
    foreach clock_pin [lsort [dict keys $checked]] {
        set pin [dict get $clocks $clock_pin]
        set clock_arrival [lindex [clock_arrival $pin ff] 0]
        if {$clock_arrival eq {}} {
            error "clock_report: no rising clock at [get_full_name $pin]"
        }
        set drivers {}
        foreach start [get_fanin -to [lsort -unique [dict get $checked $clock_pin]] -startpoints_only -flat] {
            set name [get_full_name $start]
            if {[dict exists $clock_pins $name]} { lappend drivers [dict get $clock_pins $name] }
        }
        set drivers [lsort -unique $drivers]
        foreach name $drivers { dict set sram_drivers $name 1 }
        set earliest {}
        foreach name $drivers {
            set early [lindex [dict get $arrivals $name] 2]
            if {$earliest eq {} || $early < $earliest} { set earliest $early }
        }
        lappend macro_rows [list [get_full_name $pin] $clock_arrival [llength $drivers] $earliest]
    }
}

# report
set report [open $::env(CLOCK_REPORT) w]
puts $report "wires $wires"
puts $report "registers [dict size $arrivals]"
puts $report "unclocked_registers $unclocked"
dict for {key count} $counts { puts $report "$key $count" }

puts $report "lead_registers [dict size $lead]"
set lead_late [lmap {name values} $lead {lindex $values 1}]
puts $report [format "lead_ss_late_max_ps %.1f" [expr {[llength $lead_late] ? [tcl::mathfunc::max {*}$lead_late] : 0.0}]]
# insertion and skew over all registers
foreach column $columns index {0 1 2 3} {
    set sorted [lsort -real -index 1 [lmap {name values} $arrivals {list $name [lindex $values $index]}]]
    set first($column) [lindex $sorted 0]
    set last($column) [lindex $sorted end]
    puts $report [format "insertion_%s_min_ps %.1f" $column [lindex $first($column) 1]]
    puts $report [format "insertion_%s_max_ps %.1f" $column [lindex $last($column) 1]]
}
puts $report [format "skew_ss_late_ps %.1f" [expr {[lindex $last(ss_late) 1] - [lindex $first(ss_late) 1]}]]
puts $report "skew_earliest_register [lindex $first(ss_late) 0]"
puts $report "skew_latest_register [lindex $last(ss_late) 0]"

# and with the registers that drive sram inputs taken apart
puts $report "sram_driver_registers [dict size $sram_drivers]"
set apart [lsort -real -index 1 [lmap {name values} $arrivals {
    if {[dict exists $sram_drivers $name]} continue
    list $name [lindex $values 1]
}]]
puts $report [format "skew_apart_ss_late_ps %.1f" [expr {[lindex $apart end 1] - [lindex $apart 0 1]}]]
puts $report "skew_apart_earliest_register [lindex $apart 0 0]"
puts $report "skew_apart_latest_register [lindex $apart end 0]"

puts $report "port_registers [llength $port_registers]"
puts $report "port_registers_capture [llength $capture]"
puts $report "port_registers_launch [llength $launch]"
foreach column $columns index {0 1 2 3} {
    set values [lmap name $port_registers {lindex [dict get $arrivals $name] $index}]
    puts $report [format "port_mean_%s_ps %.1f" $column [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set sorted [lsort -real -index 1 [lmap name $port_registers {list $name [lindex [dict get $arrivals $name] 1]}]]
puts $report [format "port_spread_ss_late_ps %.1f" [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
puts $report "port_earliest_register [lindex $sorted 0 0]"
puts $report "port_latest_register [lindex $sorted end 0]"

puts $report "macro_clock_pins [llength $macro_rows]"
puts $report "# macro clock pin, its early arrival at ff, registers that drive the inputs it checks,"
puts $report "# the earliest of their early arrivals at ff and the lead, all in ps"
foreach row $macro_rows {
    lassign $row pin clock_arrival drivers earliest
    if {$earliest eq {}} {
        puts $report [format "macro %s %.1f 0 - -" $pin $clock_arrival]
    } else {
        puts $report [format "macro %s %.1f %d %.1f %.1f" $pin $clock_arrival $drivers $earliest \
            [expr {$earliest - $clock_arrival}]]
    }
}
close $report
