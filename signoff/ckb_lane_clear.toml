# ============================================================================
# ckb_lane_clear.toml   Sign-off configuration of the 1.0 GHz product's lane
# ============================================================================

include = "signoff/ckb_lane.limits.toml"
design = "designs/ckb_lane_clear.json"
patience = 3

# ---------------------------------------------------------------- views
# The release copy of the lane's RTL synthesized afresh on the updated kit
[files]
synth = "build/clear/lane/synth/ckb_lane.v"
def = "build/clear/lane/final/ckb_lane.def"
gds = "build/clear/lane/final/ckb_lane.gds"

# ---------------------------------------------------------------- frozen
# The chip's floorplan and both tops of 1.0 GHz take this lane in place of
# the kit-update lane, so the outline, pins and pin order stay that lane's.
[frozen]
start = "build/eco/lane/final/ckb_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------- corners
# Liberty with the banned cells marked dont_use, and the extraction rules
# with M1 to M5 capacitance raised by 8%
[[corner]]
name = "SS"
role = "slow"
lib = ["build/eco/platform/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/eco/platform/rcx/SS.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/eco/platform/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/eco/platform/rcx/TT.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/eco/platform/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/eco/platform/rcx/FF.rules"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/ckb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckb_lane_shift.sdc"]

# ---------------------------------------------------------------- ports
# The lane has 40% of the period inside its pins (400 ps), the spine 60%
# outside (600 ps)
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

# ---------------------------------------------------------------- goals
# The lane's cells must fit the frozen core: at most 54% (the top of the
# 52% band) of the 5,611.2 um2 beside the macros, 3,030 um2 (plan, Section
# 14), less the 18.4 um2 of taps that this figure leaves out
[[goal]]
figure = "cell_area_um2"
max = 3011

# The derived rules must be in use: the base lane read 21.97 pF of wire at
# SS with the kit's rules, and the same wires read 8% more with the ECO's.
[[goal]]
figure = "wire_capacitance_SS_pf"
min = 23.1
