source $::env(FLOW_DIR)/load.tcl

set physical_cells $::env(TAP_CELL)
foreach vt $::env(FLOW_VT) {
    foreach cell $::env(FILL_CELLS) { lappend physical_cells ${cell}_ASAP7_75t_$vt }
}

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $physical_cells $stage_dir/$::env(DESIGN_NAME).v
