source $::env(FLOW_DIR)/load.tcl

# the decaps carry M1 shapes, so the rows are filled before detailed routing
filler_placement [fill_masters]
global_connect
check_placement -verbose

save_stage fill
