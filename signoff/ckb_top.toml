# ============================================================================
# ckb_top.toml   Sign-off configuration of the top level
# ============================================================================

include = ["signoff/ckb_top.limits.toml", "signoff/ckb_top_bumps.toml"]
design = "designs/ckb_top.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/top/synth/ckb_top.v"
def = "build/top/final/ckb_top.def"
gds = "build/top/final/ckb_top.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/ckb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckb_top_shift.sdc"]

# ---------------------------------------------------------------- ports
# Scan ports in function mode, idle, with the scratchpad neighbour's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Shift mode keeps the function mode's budgets on the functional ports, and
# gives the scan ports and resets 40% of the 10 ns shift period
[[timing.port]]
name = ["sp_*", "ctrl_phase"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["scan_*", "rst_n", "axi_aresetn"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# ---------------------------------------------------------------- macros
[[macro]]
name = "ckb_lane"
lef = "build/lane/abstract/ckb_lane.lef"
gds = "build/lane/final/ckb_lane.gds"
lib = { slow = "build/lane/views/ckb_lane_slow.lib", typical = "build/lane/views/ckb_lane_typical.lib", fast = "build/lane/views/ckb_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- views kept in the repository
# The bump sources are generated from the placed top's grid by flow/top/bumps.py
[[rebuilt]]
committed = "signoff/ckb_top_bumps.toml"
built = "build/top/ckb_top_bumps.toml"

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flip-flops are swapped in and stitched after placement"
