source $::env(FLOW_DIR)/load.tcl

# every input port drives a buffer of its own, as the electrical rules ask;
# the clock and the ports under case analysis are left out
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# output ports whose net also drives gates inside the block
# A timing model gives an input's setup at one load on each output, and its
# writer takes the largest that the output's tables hold. A gate on an output's
# net therefore brings that load into the paths of the inputs that pass the
# gate (td_valid through the accept gate on td_ready, 28.7 ps at SS). Each such
# port gets a buffer of its own beside its pin, and the gates stay on the
# driver's side. Repair removes buffers that it did not put in itself, so these
# are dont_touch.
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set shared 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set shared 1 }
    }
    if {!$shared} continue

    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    set inner [odb::dbNet_create $block ${name}_in]
    set buffer [odb::dbInst_create $block $master $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $name
}
global_connect
puts "detail_place: [llength $port_buffers] outputs share their net with gates: $port_buffers"
if {[llength $port_buffers] > 0} {
    set_dont_touch [get_cells $port_buffers]
}

# buffer trees for scan_en and the slew and load limits
estimate_parasitics -placement
with_scan_enable_free {
    repair_design
}

# the last adder stages of the lanes miss by 15 to 60 ps after global placement,
# on cell delay alone, so setup is repaired here rather than after the tree.
repair_timing -setup

detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage detail_place
