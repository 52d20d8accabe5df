set period 5000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the kit gives the srams a typical view only, so they carry twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {bin_ready eq_* td_ready err_* ebin_ready scan_out*}]
set_load 8 [get_ports {sym_valid sym_x_* sym_y_*}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# transform streams, west edge
set west_inputs [get_ports {bin_valid bin_last bin_cfg bin_x_* bin_y_* eq_ready td_valid td_x_* td_y_* err_ready ebin_valid ebin_last ebin_block* ebin_x_* ebin_y_*}]
set west_outputs [get_ports {bin_ready eq_valid eq_last eq_cfg eq_block* eq_x_* eq_y_* td_ready err_valid err_x_* err_y_* ebin_ready}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# symbol stream, east edge
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports sym_ready]
set_input_delay {*}$outside -min 0 [get_ports sym_ready]
set east_outputs [get_ports {sym_valid sym_x_* sym_y_*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# reset and scan, north edge
# scan_en has no case analysis here, so its tree to every scan flop and clock
# gate is timed against the 40% budget that the top meets when it switches it.
set north_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
