source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# leaves of the clock tree by the gate above them, which a spare flop may join
write_clock_leaves [clock_leaves] $stage_dir/clock_leaves.tsv

# The database refuses to rewire a dont_touch net, and a change in metal alone
# moves spare inputs off their ties, so the tie nets are released once every
# repair has run. The spare gates stay dont_touch.
unset_dont_touch [get_nets spare_*]

set physical_cells [list $::env(TAP_CELL) {*}[fill_masters]]

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $physical_cells $stage_dir/$::env(DESIGN_NAME).v
