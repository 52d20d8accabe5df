source $::env(FLOW_DIR)/views/read_corner.tcl

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

source $::env(FLOW_DIR)/views/port_times.tcl
set out [open $::env(VIEWS_PORT_TIMES) w]
write_port_times $out clk

# The model gives the tree's delay without derates, and the top derates it as its own
# tree, so the latency is compared without them.
unset_timing_derate
write_clock_latency $out clk
close $out
