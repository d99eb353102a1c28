kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["wgt_*", "rdo_req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rdo_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_tone_cycles"
max = 128.0

[[goal]]
figure = "die_area_um2"
max = 21975.0
