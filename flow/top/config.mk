# ==============================================================================
# config.mk   Top level flow settings
# ==============================================================================
# CKB_ROOT, CKB_BUILD, LANE_LEF, LANE_LIB, LANE_FAST_LIB and LANE_GDS are set
# by the make rules that run the flow.

export PLATFORM            = asap7
export DESIGN_NAME         = ckb_top
export DESIGN_NICKNAME     = ckb_top
export TOP_DIR             = $(CKB_ROOT)/flow/top
export COMMON_DIR          = $(CKB_ROOT)/flow/common
export TOP_FLOORPLAN_DIR   = $(CKB_BUILD)/floorplan
export LANE_MASTER         = ckb_lane

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(LANE_LEF)
export ADDITIONAL_LIBS     = $(LANE_LIB)
export ADDITIONAL_GDS      = $(LANE_GDS)

# Setup and hold are repaired at both corners, each with the lane's own view.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(LANE_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The flow times function mode. TOP_SDC keeps the path after the flow has
# dropped SDC_FILE, so the clock tree and route steps can read it again.
export SDC_FILE            = $(CKB_ROOT)/constraints/ckb_top_func.sdc
export TOP_SDC             = $(SDC_FILE)
# Shift mode's constraints, for its own hold repair on the routed top
export TOP_SHIFT_SDC       = $(CKB_ROOT)/constraints/ckb_top_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from the floorplan generator.
include $(CKB_BUILD)/floorplan/floorplan.mk

export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/place_lanes.tcl
export TAPCELL_TCL         = $(TOP_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
export PLACE_DENSITY       = 0.50

# Nearly every top input goes straight to a flip-flop and every output comes
# straight from one, so the ports get no buffers of their own.
export DONT_BUFFER_PORTS   = 1
# An input that also reaches logic gets this buffer (place_repair.tcl)
export TOP_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L

# The control units' region in the middle of the spine is sized to hold its
# cells at this density, and is at least this wide (um).
export SPINE_REGION_DENSITY = 0.55
export SPINE_MIDDLE_MIN    = 20

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl

# The spine's four chains take the last scan ports, after four for each lane.
export SCAN_CHAIN_COUNT    = 4
export SCAN_FIRST_PORT     = 32
export SCAN_CHAINS_JSON    = $(CKB_BUILD)/scan_chains.json

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder hangs the lanes' clock pins early by the insertion delay
# of their views, so lane and spine flip-flops share one window. Before the
# tree the middle region is lifted and the control clock's entry pins are
# held back (pre_cts.tcl); after it the root is delayed until the spine's
# flip-flops arrive at TOP_CORE_ARRIVAL (ps), which puts the lanes' and the
# spine's flip-flops in the plan's window of 460 to 560 ps, and the entry pins go onto the trunk. The control
# clock mux is not copied, so its test input stays one pin. Port delays
# follow the built tree, so the constraints are read again before repair.
export PRE_CTS_TCL         = $(TOP_DIR)/pre_cts.tcl
export TOP_CLOCK_SKEW      = 20
export CTS_ARGS            = -max_skew $(TOP_CLOCK_SKEW) -no_timing -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(TOP_DIR)/post_cts.tcl
export TOP_CORE_ARRIVAL    = 555
export TOP_ROOT_DELAY_CELL = BUFx2_ASAP7_75t_L
# Delay beyond the clock difference on the divider register's scan link, ps
export TOP_DIVIDER_SCAN_MARGIN = 40

# Setup is repaired with a margin for the routes to come, hold with a small
# one: most hold ends are scan links between neighbouring flip-flops.
export TOP_SETUP_MARGIN    = 20
export TOP_HOLD_MARGIN     = 3
export SETUP_SLACK_MARGIN  = $(TOP_SETUP_MARGIN)
# Repair leaves the tree as built: its last steps would spend skew on near
# misses, and took the spine's spread from 12 to 45 ps.
export SKIP_LAST_GASP      = 1
export HOLD_SLACK_MARGIN   = $(TOP_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# The tree's upper nets take M5 to M7, whose values the tree was built on.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_grt.tcl

# Setup and hold are repaired once more on the extracted routes.
export POST_DETAIL_ROUTE_TCL = $(CKB_ROOT)/tools/hooks/top_post_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
