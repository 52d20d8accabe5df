source $::env(FLOW_DIR)/load.tcl

# the decaps carry M1 shapes, so the rows are filled before detailed routing
set fill_masters {}
foreach vt $::env(FLOW_VT) {
    foreach cell $::env(FILL_CELLS) { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage fill
