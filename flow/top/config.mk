# ==============================================================================
# config.mk   Top level flow settings
# ==============================================================================
# CKB_ROOT, CKB_BUILD, LANE_LEF and LANE_LIB are set by the make rules that
# run the flow.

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

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The flow times function mode.
export SDC_FILE            = $(CKB_ROOT)/constraints/ckb_top_func.sdc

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
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
