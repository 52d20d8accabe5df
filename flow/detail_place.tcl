source $::env(FLOW_DIR)/load.tcl

# every input port drives a buffer of its own, as the electrical rules ask;
# the clock and the ports under case analysis are left out
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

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

save_stage detail_place
