source $::env(FLOW_DIR)/views/read_corner.tcl

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the port's required time from the worst path that starts at it, for each edge
set port $::env(VIEWS_PORT)
foreach edge {rise fall} {
    with_output_to_variable text [list report_checks -${edge}_from [get_ports $port] -path_delay max -format full -digits 3]
    if {![regexp -line "(\\S+)\\s+\[v^\] $port \\(in\\)" $text -> start]
            || ![regexp -line {^\s*(\S+)\s+data arrival time} $text -> arrival]
            || ![regexp -line {^\s*(\S+)\s+data required time} $text -> required]} {
        error "no path from $port ($edge) in the report"
    }
    dict set from_path $edge [format %.3f [expr {$required - ($arrival - $start)}]]
}

# the same times as the views check reads them
set table [open $::env(VIEWS_PORT_TIMES)]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line \t] name kind rise_min rise_max fall_min fall_max
    if {$name eq $port && $kind eq "required"} {
        set from_table [dict create rise $rise_max fall $fall_max]
    }
}
close $table

# each figure is rounded to 1 fs, so three of them may differ by 2
set differ 0
foreach edge {rise fall} {
    set path [dict get $from_path $edge]
    set read [dict get $from_table $edge]
    puts "views: $port $::env(VIEWS_CORNER) setup required ($edge) $path ps on the worst path, $read ps as the check reads it"
    if {abs($path - $read) > 0.002} { set differ 1 }
}
if {$differ} {
    error "the views check reads a required time of $port that its worst path does not give"
}
