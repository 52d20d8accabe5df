source $::env(FLOW_DIR)/views/read_corner.tcl

# the clock arrivals that the port budgets count from need the wires
if {$routed} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

read_sdc $::env(VIEWS_MODE_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
write_sdc -digits 4 $::env(VIEWS_WRITTEN_SDC)
