set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# keep-outs of the macros: halo and pin channel on every side
set keep_outs {}
set margin [expr {round(($::env(MACRO_HALO) + $::env(MACRO_PIN_CHANNEL)) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc inside_keep_out {x y} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

# nearest point to a target that lies in no keep-out
# Points on each side of every keep-out around the target are tried, two boxes deep,
# since the history macros stand in a block of four.
proc free_point {x y} {
    set box [inside_keep_out $x $y]
    if {$box eq ""} { return [list $x $y] }
    set best {}
    set candidates {}
    lassign $box x0 y0 x1 y1
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lappend candidates $point
        lassign $point px py
        set inner [inside_keep_out $px $py]
        if {$inner eq ""} continue
        lassign $inner u0 v0 u1 v1
        lappend candidates [list $u0 $py] [list $u1 $py] [list $px $v0] [list $px $v1]
    }
    foreach point $candidates {
        lassign $point px py
        if {[inside_keep_out $px $py] ne ""} continue
        set cost [expr {abs($px - $x) + abs($py - $y)}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} { set best [list $cost $px $py] }
    }
    if {[llength $best] == 0} { error "clock_trunk: no free point near [um $x] [um $y]" }
    return [lrange $best 1 2]
}

set trunk_cells {}
proc trunk_buffer {name master x y input_net} {
    global block trunk_cells
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_cells $inst
    return $inst
}

# sinks on the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMax] - [$trunk_master getHeight]}]

set macro_gates {}
set gate_taps {}
set register_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set feeds_macro 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[$load getInst] getMaster] ne "" && [[[$load getInst] getMaster] isBlock]} { set feeds_macro 1 }
        }
    }
    if {$feeds_macro} {
        lappend macro_gates $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]
              && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::env(CLOCK_GATE_TAP_SINKS)} {
        lappend gate_taps $inst
    } else {
        lappend register_sinks $iterm
    }
}

# regions
# Rows split at CLOCK_TAP_ROWS and columns at CLOCK_TAP_COLUMNS (um from the
# core's lower left corner). A region with fewer than CLOCK_TAP_MIN_SINKS sinks
# joins the region of the nearest tap, since a small tap would only be padded.
set row_cuts {}
foreach cut $::env(CLOCK_TAP_ROWS) { lappend row_cuts [expr {[$core yMin] + round($cut * $dbu)}] }
set column_cuts {}
foreach cut $::env(CLOCK_TAP_COLUMNS) { lappend column_cuts [expr {[$core xMin] + round($cut * $dbu)}] }
set row_names {south centre north}
proc region_of {x y} {
    global row_cuts column_cuts row_names
    set row 0
    foreach cut $row_cuts {
        if {$y >= $cut} { incr row }
    }
    set column 0
    foreach cut $column_cuts {
        if {$x >= $cut} { incr column }
    }
    if {[llength $row_cuts] + 1 == [llength $row_names]} {
        return [lindex $row_names $row]_$column
    }
    return row${row}_$column
}

proc centre_of {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [inst_centre [$iterm getInst]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
}

set regions [dict create]
foreach iterm $register_sinks {
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend regions [region_of $x $y] $iterm
}
set small {}
dict for {region iterms} $regions {
    if {[llength $iterms] < $::env(CLOCK_TAP_MIN_SINKS)} { lappend small $region }
}
foreach region $small {
    lassign [centre_of [dict get $regions $region]] x y
    set best {}
    dict for {other iterms} $regions {
        if {$other in $small} continue
        lassign [centre_of $iterms] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {[llength $best] == 0 || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    set other [lindex $best 1]
    puts "clock_trunk: [llength [dict get $regions $region]] sinks of $region join $other"
    dict set regions $other [concat [dict get $regions $other] [dict get $regions $region]]
    dict unset regions $region
}

# root and spine
foreach iterm [concat $register_sinks [lmap gate $macro_gates {$gate findITerm CLK}]] {
    $iterm disconnect
}
foreach gate $gate_taps {
    [$gate findITerm CLK] disconnect
}
# one root buffer for each half, beside the pin
set trunk_nets {}
set arms [dict create]
foreach side {west east} offset {-1 1} {
    set root [trunk_buffer clkbuf_trunk_$side $trunk_master [expr {$pin_x + $offset * [$trunk_master getWidth]}] $pin_y $clock_net]
    dict set arms $side [[$root findITerm Y] getNet]
    lappend trunk_nets [[$root findITerm Y] getNet]
}
proc arm_of {x} {
    global arms pin_x
    return [dict get $arms [expr {$x < $pin_x ? "west" : "east"}]]
}
# gates of whole lanes at the centre of their registers, as taps of their own
foreach gate $gate_taps {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_centre [$iterm getInst]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
    $gate swapMaster [$db findMaster $::env(CLOCK_GATE_TAP_CELL)]
    set width [[$gate getMaster] getWidth]
    lassign [free_point [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]] x y
    $gate setLocation [expr {$x - $width / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    [$gate findITerm CLK] connect [arm_of $x]
    puts "clock_trunk: gate [$gate getName] with $count registers at [um $x] [um $y]"
}

# taps at the centre of their sinks
set tap_nets {}
set tap_buffers {}
dict for {region iterms} $regions {
    lassign [centre_of $iterms] x y
    set count [llength $iterms]
    set tap [trunk_buffer clkbuf_tap_$region $tap_master $x $y [arm_of $x]]
    set net [[$tap findITerm Y] getNet]
    set gates 0
    foreach iterm $iterms {
        $iterm connect $net
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    lappend tap_nets $net
    lappend tap_buffers $tap
    lassign [inst_centre $tap] x y
    puts "clock_trunk: tap $region at [um $x] [um $y], [expr {$count - $gates}] registers and $gates clock gates"
}

# trunk wires on the upper signal layers at double width and spacing
create_ndr -name clock_trunk -width "$::env(CLOCK_TRUNK_LAYERS) *2" -spacing "$::env(CLOCK_TRUNK_LAYERS) *2"
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers [string map {: -} $::env(CLOCK_TRUNK_LAYERS)] [get_nets [lmap net $trunk_nets {$net getName}]]

# macro trunk
# The macro clock gates hang on a trunk of their own, built once the register
# tree stands, so that the builder does not balance the macros with the
# registers: a buffer at the pin and one a half at the centre of that half's
# gates, so that the macros are clocked well ahead of the registers that drive them.
proc macro_trunk {} {
    global db core clock_net macro_gates trunk_master pin_x pin_y
    set gate_master [$db findMaster $::env(CTS_MACRO_GATE)]
    set root [trunk_buffer clkbuf_trunk_macro $trunk_master [expr {$pin_x + 2 * [$trunk_master getWidth]}] \
        $pin_y $clock_net]
    set root_net [[$root findITerm Y] getNet]
    set net_names [list [$root_net getName]]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach half {north south} {
        set members {}
        foreach gate $macro_gates {
            lassign [inst_centre $gate] x y
            if {($y >= $middle) == ($half eq "north")} { lappend members [$gate findITerm CLK] }
        }
        lassign [centre_of $members] x y
        set buffer [trunk_buffer clkbuf_trunk_macro_$half $trunk_master $x $y $root_net]
        set net [[$buffer findITerm Y] getNet]
        foreach iterm $members {
            # the macro pin loads the gate with 26 fF, which gives a size 2 gate 125 ps of slew at SS
            [$iterm getInst] swapMaster $gate_master
            $iterm connect $net
        }
        lappend net_names [$net getName]
        puts "clock_trunk: [llength $members] macro clock gates on [$net getName]"
    }
    foreach name $net_names {
        assign_ndr -ndr clock_trunk -net $name
    }
    set_net_routing -layers [string map {: -} $::env(CLOCK_TRUNK_LAYERS)] [get_nets $net_names]
}
