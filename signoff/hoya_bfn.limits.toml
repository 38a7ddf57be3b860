# Hoya-BFN block top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["west_data_i", "west_valid_i"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["east_data_o", "east_valid_o"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 5.0

[[timing.port]]
name = ["ctrl_i", "ctrl_upd_i", "stg_ctrl_i"]
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["ring_data_i", "ring_shift_i", "ring_update_i", "ring_data_o"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_bits_per_cycle"
min = 1024

[[goal]]
figure = "throughput_gbps"
value = "bench_bits_per_cycle / period_ns"
min = 1150

[[goal]]
figure = "bench_latency_cycles"
max = 19

[[goal]]
figure = "die_area_um2"
max = 90000
