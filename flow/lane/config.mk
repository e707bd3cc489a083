# ==============================================================================
# config.mk   Lane partition flow settings
# ==============================================================================
# CKB_ROOT and CKB_BUILD are set by the make rules that run the flow.

export PLATFORM            = asap7
export DESIGN_NAME         = ckb_lane
export DESIGN_NICKNAME     = ckb_lane
export LANE_DIR            = $(CKB_ROOT)/flow/lane
export COMMON_DIR          = $(CKB_ROOT)/flow/common

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Setup and hold are repaired at both corners. The macros have a typical view
# only, which stands in at both.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The flow times function mode. LANE_SDC keeps the path after the flow has
# dropped SDC_FILE, so the clock tree step can read it again.
export SDC_FILE            = $(CKB_ROOT)/constraints/ckb_lane_func.sdc
export LANE_SDC            = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The generator sizes the core for the routed utilization target, with the
# synthesized cell area grown for scan, clock tree and repair. It writes
# DIE_AREA and CORE_AREA.
export LANE_UTILIZATION    = 52
export LANE_UTILIZATION_TOLERANCE = 2
export LANE_GROWTH         = 1.25
export LANE_ASPECT         = 1.2
-include $(CKB_BUILD)/floorplan.mk

export FOOTPRINT_TCL       = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(LANE_DIR)/tapcell.tcl
export PDN_TCL             = $(LANE_DIR)/pdn.tcl
# Supply vias stay this far (um) from a macro's signal pins: the kit's M4
# spacing of 40 nm and 5 nm in hand.
export POST_PDN_TCL        = $(LANE_DIR)/post_pdn.tcl
export LANE_PIN_VIA_KEEPOUT = 0.045

# Macro keep-out, pin channel between the banks of a pair, and the shortest
# row piece that gets a tap.
export MACRO_PLACE_HALO    = 2.0 2.0
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export LANE_PIN_CHANNEL    = 8.0
export LANE_ROW_MIN_WIDTH  = 14.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_DIR)/scan_stitch.tcl
export SCAN_CHAIN_COUNT    = 4
export SCAN_CHAINS_JSON    = $(CKB_BUILD)/scan_chains.json

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The macros' clock pins leave the net for the tree build and return on the
# register tree. Port delays follow the built tree, so the constraints are
# read again before timing repair. The skew bound keeps the tree's spread
# well inside the lane's 60 ps.
export PRE_CTS_TCL         = $(LANE_DIR)/pre_cts.tcl
export CTS_ARGS            = -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(LANE_DIR)/post_cts.tcl

# Setup slack is kept for the kit update's heavier wires. The hold margin
# covers the few ps by which flat timing at the top reads hold worse. Most
# scan links from QN to SI meet hold by 0 to 15 ps, so the margin decides how
# many get a buffer: 1,670 at 0 ps, 2,770 at 5 ps, and at 15 ps the repair
# stopped at its cap of 20% more cells.
export LANE_SETUP_MARGIN   = 30
export LANE_HOLD_MARGIN    = 5
export SETUP_SLACK_MARGIN  = $(LANE_SETUP_MARGIN)
export HOLD_SLACK_MARGIN   = $(LANE_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# Setup and hold are repaired once more on the extracted routes, to the same
# margins as before.
export POST_DETAIL_ROUTE_TCL = $(CKB_ROOT)/tools/hooks/lane_post_route.tcl
