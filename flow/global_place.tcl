source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage global_place
