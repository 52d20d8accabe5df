set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# The top feeds the block from the pad layer through V9 onto the straps, so M9 is
# obstructed only between and around the supply pins. Bands between the edges of the
# straps are cut across, and each band is obstructed outside the straps that span it.
set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set die [$block getDieArea]
set straps {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $straps]} { error "no supply pins on M9" }

set edges [list [$die yMin] [$die yMax]]
foreach strap $straps { lappend edges [lindex $strap 1] [lindex $strap 3] }
set edges [lsort -integer -unique $edges]
set rects {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set x [$die xMin]
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x0 y0 x1 y1
        if {$y0 > $low || $y1 < $high} continue
        if {$x0 > $x} { lappend rects [list $x $low $x0 $high] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} { lappend rects [list $x $low [$die xMax] $high] }
}

set lines {}
foreach rect $rects {
    lappend lines "     RECT  [join [lmap value $rect { expr {double($value) / $units} }] { }] ;"
}
set file [open $::env(VIEWS_LEF)]
set text [read $file]
close $file
set pattern {(\n  OBS\n(?:.*\n)*?    LAYER M9 ;\n)(     RECT [^\n]*\n)+}
if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
    error "no M9 obstruction in $::env(VIEWS_LEF)"
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file $text
close $file

# taps, fill and decap carry no signal and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal [$master isBlock]
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
