source $::env(FLOW_DIR)/load.tcl

set physical_cells [list $::env(TAP_CELL) {*}[fill_masters]]

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $physical_cells $stage_dir/$::env(DESIGN_NAME).v
