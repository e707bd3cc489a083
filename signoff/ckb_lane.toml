# ============================================================================
# ckb_lane.toml   Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ckb_lane.limits.toml"
design = "designs/ckb_lane.json"
patience = 3

# ---------------------------------------------------------------- views
[files]
synth = "build/lane/synth/ckb_lane.v"
def = "build/lane/final/ckb_lane.def"
gds = "build/lane/final/ckb_lane.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/ckb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckb_lane_shift.sdc"]

# ---------------------------------------------------------------- ports
# The lane has 40% of the period inside its pins, the spine 60% outside
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "wr_*", "rd_*", "ret_*", "done_*", "free_words", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Shift mode keeps the function mode's split of the spine's registers
[[timing.port]]
name = ["rst_n", "wr_*", "rd_*", "ret_*", "done_*", "free_words", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
