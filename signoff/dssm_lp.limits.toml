kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeram7_64x256 = 0.6
macro_mw.fakeregfile_128x64 = 0.6
macro_mw.fakeregfile_64x64 = 0.6

[timing]
max_delay_ns = 0.8888

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# functional interfaces
[[timing.port]]
name = ["lte_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["nr_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ahb_*", "sym_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_antenna_symbol_cycles"
max = 3200

[[goal]]
figure = "bench_latency_cycles"
max = 6400

[[goal]]
figure = "bench_max_latency_cycles"
max = 6400

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_dropped_antenna_symbols"
max = 0

# outline at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 52000

# release 1.3: workload power of the power check, from 48.7 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 46.0

# a drop-in for release 1.1 gives the chip no less hold than release 1.1 (+6.9 ps)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
