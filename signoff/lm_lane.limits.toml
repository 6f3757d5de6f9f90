kind = "block"
kit = "asap7"
# lane block of the sixteen-instrument derivative, eight copies in lamegor_me_l8
# planned about 11,000 cells; the ceiling is twice that
cells = 22000

[limits]
size_ratio = 1.0
# the lane's share of the 2% static drop; the top takes 1.2%
ir_drop_pct = 0.8

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.0
