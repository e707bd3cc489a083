# Top level (ckb_top), 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling, twice the planned 16,000 cells of the top's own logic

# ---------------------------------------------------------------- clocks
# Control clock: core clock divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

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

# A control clock defined in shift mode runs at the shift rate
[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

# ---------------------------------------------------------------- port budgets
# Scratchpad ports and the control phase output, against the core clock.
# The neighbours keep their trees and wiring, so the budgets stay in ps.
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
# The top's share of the 3% static drop. The SRAM figures come with the
# lanes' power.
[limits]
ir_drop_pct = 2.5

# ---------------------------------------------------------------- routing
[routing]
top_layer = "M7"

# ---------------------------------------------------------------- throughput
# 128 raw bits a lane a cycle, from the workload run's FIGURE lines
[[goal]]
figure = "spill_bits_per_lane_cycle"
value = "bench_spill_bits_per_cycle / bench_lanes"
min = 128

[[goal]]
figure = "fetch_bits_per_lane_cycle"
value = "bench_fetch_bits_per_cycle / bench_lanes"
min = 128

# ---------------------------------------------------------------- outline
# The outline of the 1.0 GHz block, eight lanes around the spine: 460.080 x 233.280 um
[[goal]]
figure = "die_area_um2"
max = 107328
