# ============================================================================
# ckb_top_fast.toml   Sign-off configuration of the top, 1.1 GHz grade
# ============================================================================

include = ["signoff/ckb_top_fast.limits.toml", "signoff/ckb_top_bumps.toml"]
design = "designs/ckb_top_fast.json"
patience = 4

# ---------------------------------------------------------------- views
# Release 1.1's RTL synthesized afresh on the updated kit at 909 ps; the
# layout is the routed top after its closing threshold swap, which moves no
# cell and no wire (flow/lanes6/eco_vt.tcl)
[files]
synth = "build/fast/top/synth/ckb_top.v"
def = "build/fast/top/eco/final/ckb_top.def"
gds = "build/fast/top/eco/final/ckb_top.gds"

# ---------------------------------------------------------------- frozen
# The chip's floorplan takes either grade, so ports, pins, pin order and
# outline stay those of the kit-update top (plan, Section 12).
[frozen]
start = "build/eco/top/final/ckb_top.def"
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
sdc = ["constraints/ckb_top_fast_func.sdc"]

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
# The grade's lane in all eight places: its views, and its own sign-off run
[[macro]]
name = "ckb_lane"
lef = "build/fast/lane/views/ckb_lane.lef"
gds = "build/fast/lane/final/ckb_lane.gds"
lib = { slow = "build/fast/lane/views/ckb_lane_slow.lib", typical = "build/fast/lane/views/ckb_lane_typical.lib", fast = "build/fast/lane/views/ckb_lane_fast.lib" }
report = "build/signoff/ckb_lane_fast/report.json"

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
built = "build/fast/top/ckb_top_bumps.toml"

# The design description is written from designs/ckb_top_clear.json by
# make fast-design: release 1.1's RTL and bench, every run kept, at 909 ps
[[rebuilt]]
committed = "designs/ckb_top_fast.json"
built = "build/fast/ckb_top_fast.json"

# ---------------------------------------------------------------- structure
# Datasheet, Section 7.1: every response is OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface datasheet, Sections 2 and 7.1)"

# Datasheet, Sections 7.1 and 7.2: address bits [1:0] are ignored, and the
# widest writable field is FREE's [10:0]
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[11]",
         "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
         "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
         "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "address bits [1:0] are ignored and no writable field reaches bit 11 (interface datasheet, Section 7)"

# ---------------------------------------------------------------- crossings
# Plan, Section 5: each reset enters a two-stage synchronizer on its clock
[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
to = ["u_clock_reset.u_ctrl_sync.stage_first_n"]
reason = "axi_aresetn enters the control domain's two-stage synchronizer (plan, Section 5.2)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
to = ["u_clock_reset.u_core_sync.stage_first_n"]
reason = "rst_n enters the core domain's two-stage synchronizer (plan, Section 5.1)"

# In shift mode test_mode = 1 sends each reset port straight through the
# synchronizer's bypass cell to the flip-flops behind it, which scan test
# needs. Function mode holds the bypass cell's B2 pin at 0.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift drives the resets from the ports through the synchronizers' test-mode bypass cell; the ports are static during shift (plan, Section 7)"

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flip-flops are swapped in and stitched after placement"

# ---------------------------------------------------------------- goals
# The specification sets no density for the spine, so its share of the rows
# is only recorded, beside release 1.1's 11,252 um2 of cells.
[[goal]]
figure = "spine_density"
value = "cell_area_um2 / core_area_um2"

# The kit update's derived rules are in use in every stage (release 1.1's
# top read 123.75 pF at SS with them, 119.07 pF for the base top with the
# kit's rules).
[[goal]]
figure = "wire_capacitance_SS_pf"
min = 122.0
