set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# the hand-off netlist as the top's test flow reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $libdir/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)

# From a driver, follow buffers and inverters to the one scan input or scan_out port that it
# feeds. Functional loads of the same nets are passed over.
proc scan_successor {driver inversions} {
    set found {}
    set net [get_nets -of_objects $driver]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
            lappend found [list port [get_full_name $port] $inversions]
        }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_property $load instance]
        set lib_cell [get_property $instance liberty_cell]
        if {[get_name [get_property $load liberty_port]] eq "SI"} {
            lappend found [list flop [get_full_name $instance] $inversions]
        } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
            set output [get_pins -of_objects $instance -filter "direction == output"]
            set more [expr {$inversions + [$lib_cell is_inverter]}]
            lappend found {*}[scan_successor $output $more]
        }
    }
    return $found
}

set out [open $::env(VIEWS_SCAN_TABLE) w]
puts $out "chain\tscan_in\tscan_out\tlength\tfirst_flop\tlast_flop\tinversions"
set chain 0
while {[llength [get_ports -quiet "scan_in\\\[$chain\\\]"]]} {
    set scan_in [get_full_name [get_ports "scan_in\\\[$chain\\\]"]]
    set flops {}
    set inversions 0
    set next [scan_successor [get_ports "scan_in\\\[$chain\\\]"] 0]
    while {1} {
        if {[llength $next] != 1} {
            error "chain $chain forks or breaks after [llength $flops] flops: $next"
        }
        lassign [lindex $next 0] kind name inversions
        if {$kind eq "port"} break
        if {$name in $flops} { error "chain $chain loops at $name" }
        lappend flops $name
        # every scan flop of the kit has QN alone
        set next [scan_successor [get_pins -of_objects [get_cells $name] -filter "direction == output"] [expr {$inversions + 1}]]
    }
    puts $out [join [list $chain $scan_in $name [llength $flops] [lindex $flops 0] [lindex $flops end] $inversions] \t]
    incr chain
}
close $out
puts "scan_table: $chain chains"
