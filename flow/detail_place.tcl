source $::env(FLOW_DIR)/load.tcl

# every input port drives a buffer of its own, as the electrical rules ask;
# the clock and the ports under case analysis are left out
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# buffer trees for scan_en and the slew and load limits
# repair leaves the nets of ports under case analysis alone, so the hold on
# scan_en is lifted while its tree is built and put back after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# the last adder stages of the lanes miss by 15 to 60 ps after global placement,
# on cell delay alone, so setup is repaired here rather than after the tree.
repair_timing -setup

detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
check_placement -verbose
report_design_area

save_stage detail_place
