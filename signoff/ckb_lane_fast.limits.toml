# Lane partition (ckb_lane), 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling, twice the planned 26,000 cells of one lane

# ---------------------------------------------------------------- clocks
# Core clock, functional mode: 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Core clock, scan shift mode: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------- power
# SRAM power figures of the specification scaled with the access rate to
# 1.1 GHz, and the lane's share of the 3% static drop
[power]
macro_mw.fakeram_256x64 = 4.4
macro_mw.fakeram7_256x32 = 2.2

[limits]
ir_drop_pct = 0.5

# ---------------------------------------------------------------- routing
[routing]
top_layer = "M5"

# ---------------------------------------------------------------- outline
# The outline of the 1.0 GHz lane: 105.840 x 90.720 um
[[goal]]
figure = "die_area_um2"
max = 9602
