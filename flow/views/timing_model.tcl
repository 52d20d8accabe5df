source $::env(FLOW_DIR)/views/read_corner.tcl

# parasitics
if {$routed} {
    define_process_corner -ext_model_index $::env(VIEWS_RC_MODEL) X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)
} else {
    # a placed layout has no wires, so the spef holds the estimate from placement
    puts "views: no routing in $::env(VIEWS_DB), parasitics estimated from placement"
    read_sdc $::env(VIEWS_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
