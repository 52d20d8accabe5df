set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(FLOW_THREADS)

# the model alone, as the top reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

# a top that wires every pin of the model to a port of the same name
set buses {}
set scalars {}
foreach port [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} [get_name $port] -> name bit]} {
        dict lappend buses $name $bit
        dict set directions $name $direction
    } else {
        lappend scalars [get_name $port]
        dict set directions [get_name $port] $direction
    }
}
set names [concat [dict keys $buses] $scalars]
set top $::env(VIEWS_WORK)/${design}_top.v
set out [open $top w]
puts $out "module ${design}_top ([join $names {, }]);"
dict for {name bits} $buses {
    puts $out "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
}
foreach name $scalars {
    puts $out "  [dict get $directions $name] $name;"
}
puts $out "  $design u_$design ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design ${design}_top

read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/views/port_times.tcl
set out [open $::env(VIEWS_PORT_TIMES) w]
write_port_times $out clk
write_clock_latency $out clk
close $out
