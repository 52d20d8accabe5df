source $::env(FLOW_DIR)/load.tcl

set start_time [clock seconds]
set rules $platform/rcx_patterns.rules

source $::env(FLOW_DIR)/routed_checks.tcl

# the released layout, the start of sign-off's frozen check
write_def $stage_dir/start.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}[fill_masters]] $stage_dir/start.v

set before [check_extracted before]
set summary_lines {}
dict for {key value} $before { lappend summary_lines "before_$key $value" }

# output ports whose net also drives gates inside the block
# A timing model gives an input's setup at one load on each output, and its
# writer takes the largest that the output's tables hold. A gate on an output's
# net therefore brings that load into the paths of the inputs that pass the
# gate (td_valid through the accept gate on td_ready, 28.7 ps at SS). Each such
# port gets a buffer of its own, and the gates stay on the driver's side.
set shared {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend shared $bterm
            break
        }
    }
}
puts "port_buffers: [llength $shared] outputs share their net with gates: [lmap bterm $shared {$bterm getName}]"

global_route -start_incremental

set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffers {}
set rewired {}
set drivers [dict create]
foreach bterm $shared {
    set net [$bterm getNet]
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    set inner [odb::dbNet_create $block ${name}_in]
    set buffer [odb::dbInst_create $block $master $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers $buffer [$iterm getInst] }
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    lappend rewired $net
}

# placement
# Each buffer takes the place of the nearest fill cell that is at least as
# wide, next to the port's driver, and every other cell keeps its place.
set fill_masters [fill_masters]
set width [$master getWidth]
set fill_removed {}
foreach buffer $buffers {
    set driver [dict get $drivers $buffer]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters || [[$inst getMaster] getWidth] < $width} continue
        set fill [$inst getBBox]
        set cost [expr {abs([$fill xMin] + $width / 2 - $x) + abs(([$fill yMin] + [$fill yMax]) / 2 - $y)}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    if {[llength $best] == 0} { error "port_buffers: no fill cell can take [$buffer getName]" }
    lassign $best cost fill
    set left [[$fill getBBox] xMin]
    set bottom [[$fill getBBox] yMin]
    set orient [$fill getOrient]
    lappend fill_removed [$fill getName]
    odb::dbInst_destroy $fill
    $buffer setOrient $orient
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus PLACED
    puts "port_buffers: [$buffer getName] at [expr {$left / 1000.0}] [expr {$bottom / 1000.0}],\
 [expr {$cost / 1000.0}] um from [$driver getName]"
}

# what the removed fill leaves beside each buffer is filled again
filler_placement $fill_masters
global_connect
check_placement -verbose

# wires of the port nets, whose driver moved to the inner nets
foreach net $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set markers [route_changed_nets]

# the database is written before extraction, which drops the router's patches
save_stage port_buffers

set after [check_extracted after]
dict for {key value} $after { lappend summary_lines "after_$key $value" }
lappend summary_lines "buffers_added [llength $buffers]" "fill_removed [llength $fill_removed]" \
    "router_violations $markers"
write_summary [linsert $summary_lines 0 "state buffered"]

if {[failures $after] > [failures $before] || $markers > 0} {
    error "port_buffers: [failures $after] violations where the start had [failures $before], $markers router markers"
}
