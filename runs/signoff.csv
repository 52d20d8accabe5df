name,figure,value
fde,bench_cr_loop_cycles,10
fde,bench_cycles_per_block,128
fde,bench_error_path_cycles,9
fde,cell_area_um2,12246.5
fde,core_area_um2,22475.9
fde,die_area_um2,23816.6
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.008334
fde,period_ns,0.667
fde,power_mw,130.467
fde,setup_slack_ns,0.01298
fde,synth_cells,76194
fde,timed_endpoints,76235
fde,wire_length_um,421382
