# ==============================================================================
# top.mk   Top level flow settings of the six-lane derivative
# ==============================================================================
# The eight-lane top's settings (flow/top/config.mk) with the derivative's
# changes. CKB_UPDATED_PLATFORM and CKB_UPDATED_LIB_DIR name the updated
# kit, which the make rules that run the flow set: a platform folder that
# takes the installed kit's files except its layer RC and extraction rules,
# and the Liberty folder of flow/eco/platform.py.

include $(CKB_ROOT)/flow/top/config.mk

# ------------------------------------------------------------------------------
# Updated kit from the first stage on
# ------------------------------------------------------------------------------
export PLATFORM_DIR        = $(CKB_UPDATED_PLATFORM)
export LIB_DIR             = $(CKB_UPDATED_LIB_DIR)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Three lane columns set the width. The spine's height is set by the signals
# that cross each column boundary and by its cells (plan, Sections 13.3 and 13.4).
export TOP_SPINE_HEIGHT    = 77.76

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The spine's four chains follow the six lanes' 24 ports.
export SCAN_FIRST_PORT     = 24

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The control clock mux's test input hangs on a trunk output within this
# reach (um), as in the 1.1 GHz grade, where a tap 146 um away overloaded
# its buffer.
export TOP_MUX_REACH       = 40

# The spine's flip-flops are aimed 35 ps earlier than at eight lanes: with
# the eight-lane aim the lane clock pins came at 359 to 365 ps and the core
# flip-flops at 508 to 587 ps (run L6-4), against 315 to 345 and 460 to
# 560 ps in the plan (Section 13.6).
export TOP_CORE_ARRIVAL    = 520

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The control units are left to placement. With the bands below taking the
# spine's height, their region at 0.70 spanned the whole middle column
# (114 to 229 um), through which every bus between the outer columns
# passes, and detailed routing stopped with 1,373 violations there (run
# L6-7). Free, they spread at the placement density.
export TOP_MIDDLE_REGION   = 0

# Each lane's rotator registers (spill queue and return FIFO) stand in a
# band under its lane, and each group's port registers in a band under its
# pins below the north lanes' bands (spine_regions.tcl), so both ends of
# every select are held where the plan's crossing count puts them (plan,
# Section 13.4). Left free, the placer took the whole spill rotator to
# column 0, every return FIFO to column 2 and the return output registers
# over the whole width (run L6-4).
export TOP_LANE_REGION_DENSITY  = 0.65
export TOP_GROUP_REGION_DENSITY = 0.65
export PRE_RESIZE_TCL      = $(CKB_ROOT)/flow/lanes6/pre_resize.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(CKB_ROOT)/flow/lanes6/pre_grt.tcl
export TOP_HORIZONTAL_ADJUSTMENT = 0.10

# The repair after global routing buffered 37,035 nets (44,171 buffers) for
# slew on nets over the lanes, which took the overflow from 3,183 to 204,371
# tracks. Timing and slew are repaired on the routed and extracted top
# instead (POST_DETAIL_ROUTE_TCL).
export SKIP_INCREMENTAL_REPAIR = 1
