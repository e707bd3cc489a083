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

# Every top input goes straight to a flip-flop and every output comes
# straight from one, so the ports get no buffers of their own.
export DONT_BUFFER_PORTS   = 1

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
# of their views, so lane and spine flip-flops share one window. After the
# tree, the divider is moved up the trunk and the tree is evened out (its
# first build spreads the spine by about 140 ps). Port delays follow the
# built tree, so the constraints are read again before repair.
export PRE_CTS_TCL         = $(TOP_DIR)/pre_cts.tcl
export TOP_CLOCK_SKEW      = 40
export CTS_ARGS            = -max_skew $(TOP_CLOCK_SKEW) -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(TOP_DIR)/post_cts.tcl

# Most of the spine's hold repair is on scan links from QN to SI between
# neighbouring flip-flops, about 10,000 of them, so the repair's buffer cap
# is raised to 40% of the cells (post_cts.tcl) and the hold margin kept small.
export TOP_SETUP_MARGIN    = 20
export TOP_HOLD_MARGIN     = 3
export SETUP_SLACK_MARGIN  = $(TOP_SETUP_MARGIN)
export HOLD_SLACK_MARGIN   = $(TOP_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Setup and hold are repaired once more on the extracted routes.
export POST_DETAIL_ROUTE_TCL = $(CKB_ROOT)/tools/hooks/top_post_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
