kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3.0
derate_percent = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = ["axil_clk", "axil_aclk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.port]]
name = ["tx_pay_*", "rx_pay_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["tx_amp_*", "rx_amp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_tx_amplitudes_per_cycle"
min = 38.4

[[goal]]
figure = "bench_rx_amplitudes_per_cycle"
min = 38.4

[[goal]]
figure = "bench_tx_latency_cycles"
max = 30

[[goal]]
figure = "bench_rx_latency_cycles"
max = 30

[[goal]]
figure = "die_area_um2"
max = 47400
