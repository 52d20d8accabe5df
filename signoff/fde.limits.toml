kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["sym_*"]
load_ff = 8

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

[[goal]]
figure = "bench_cycles_per_block"
max = 128

[[goal]]
figure = "bench_cr_loop_cycles"
max = 13

[[goal]]
figure = "bench_error_path_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 23817
