kind = "block"
kit = "asap7"
# top of the sixteen-instrument derivative, with the eight lm_lane blocks hardened
# planned about 67,000 cells without the lanes; the ceiling is twice that
cells = 134000

[limits]
size_ratio = 1.0
# the top's share of the 2% static drop, to its cells and the lane blocks' supply pins
ir_drop_pct = 1.2

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rpl_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the pool macros, which stand in this layout; the 16 level macros stand inside
# the lm_lane blocks, whose own runs count them at 1.0 mW each, and each lane
# block counts here with its own run's power
macro_mw.fakeram7_128x64 = 1.0

[[goal]]
figure = "bench_multi_lane_events_per_kcycle"
min = 3000

[[goal]]
figure = "bench_single_lane_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fill_latency_cycles"
max = 12

# back-to-back trades on one level that holds shadow orders, one per cycle on a single lane
[[goal]]
figure = "bench_same_level_trades_per_kcycle"
min = 1000

# events that follow a cancel on its level, one per cycle on a single lane
[[goal]]
figure = "bench_cancel_successor_events_per_kcycle"
min = 1000

# both streams of a lane's instruments on that lane, one event per cycle
[[goal]]
figure = "bench_single_lane_mixed_events_per_kcycle"
min = 1000
