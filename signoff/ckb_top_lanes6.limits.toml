# Top level (ckb_top), six-lane derivative: limits from the specification
kind = "block"
kit = "asap7"
cells = 90000                  # ceiling, twice the planned 45,000 cells of the six-lane top's own logic

# ---------------------------------------------------------------- clocks
# Control clock: core clock divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Core clock, functional mode: 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Core clock, scan shift mode: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# A control clock defined in shift mode runs at the shift rate
[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

# ---------------------------------------------------------------- port budgets
# Scratchpad ports and the control phase output, against the core clock
[[timing.port]]
name = ["sp_*", "ctrl_phase"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AXI4-Lite ports, against the control clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Drivers and loads, every mode
[[timing.port]]
name = ["sp_*", "ctrl_phase", "clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["axi_*", "rst_n", "test_mode", "scan_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------- power
# The top's share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# ---------------------------------------------------------------- routing
[routing]
top_layer = "M7"

# ---------------------------------------------------------------- throughput
# 128 raw bits a lane a cycle at six lanes, 768 a cycle each way, from the
# workload run's FIGURE lines
[[goal]]
figure = "lanes_built"
value = "bench_lanes"
min = 6
max = 6

[[goal]]
figure = "spill_bits_per_lane_cycle"
value = "bench_spill_bits_per_cycle / bench_lanes"
min = 128

[[goal]]
figure = "fetch_bits_per_lane_cycle"
value = "bench_fetch_bits_per_cycle / bench_lanes"
min = 128

[[goal]]
figure = "spill_bits_per_cycle"
value = "bench_spill_bits_per_cycle"
min = 768

[[goal]]
figure = "fetch_bits_per_cycle"
value = "bench_fetch_bits_per_cycle"
min = 768

# ---------------------------------------------------------------- outline
# At most 85% of the eight-lane block: three lane columns, 343.44 um wide
[[goal]]
figure = "die_area_um2"
max = 91200
