source $::env(FLOW_DIR)/load.tcl

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage_dir/droute_drc.rpt -verbose 1
detailed_route -check_only -output_drc $stage_dir/check_drc.rpt

# the kit's technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas -report_file $stage_dir/antenna.rpt

save_stage droute
