# ==============================================================================
# lane.mk   Lane partition flow settings of the 1.1 GHz grade
# ==============================================================================
# The 1.0 GHz lane's settings (flow/lane/config.mk) with the grade's changes.
# CKB_FAST_PLATFORM and CKB_FAST_LIB_DIR name the updated kit, which the
# make rules that run the flow set: a platform folder that takes the
# installed kit's files except its layer RC and extraction rules, and the
# Liberty folder of flow/eco/platform.py.

include $(CKB_ROOT)/flow/lane/config.mk

# ------------------------------------------------------------------------------
# Updated kit from the first stage on
# ------------------------------------------------------------------------------
# The Liberty marks the 46 banned cells dont_use; the layer RC (setRC.tcl,
# which every stage reads) and the extraction rules carry the 8% higher
# capacitance of M1 to M5.
export PLATFORM_DIR        = $(CKB_FAST_PLATFORM)
export LIB_DIR             = $(CKB_FAST_LIB_DIR)

# ------------------------------------------------------------------------------
# Constraints: 909 ps, 364 ps inside the pins and 545 ps outside
# ------------------------------------------------------------------------------
export SDC_FILE            = $(CKB_ROOT)/constraints/ckb_lane_fast_func.sdc
export LANE_SDC            = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
# The outline of the 1.0 GHz lane (plan, Section 12), in place of the one
# that flow/lane/floorplan.py derives from this grade's netlist. Pins,
# macros, taps and grid follow from it by the 1.0 GHz scripts.
export DIE_AREA            = 0 0 105.840 90.720
export CORE_AREA           = 2.160 2.160 103.680 88.560

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The frozen outline leaves 78 um2 above the kit-update lane's cells, so
# repair takes SLVT before it sizes up or buffers (flow/lane/post_cts.tcl).
export REPAIR_VT_FIRST     = 1
