# ==============================================================================
# lane.mk   Lane partition flow settings of the 1.0 GHz product
# ==============================================================================
# The lane's settings (flow/lane/config.mk) on the updated kit. The make
# rules that run the flow set CKB_UPDATED_PLATFORM and CKB_UPDATED_LIB_DIR,
# as for the top (flow/clear/top.mk).

include $(CKB_ROOT)/flow/lane/config.mk

# ------------------------------------------------------------------------------
# Updated kit from the first stage on
# ------------------------------------------------------------------------------
export PLATFORM_DIR        = $(CKB_UPDATED_PLATFORM)
export LIB_DIR             = $(CKB_UPDATED_LIB_DIR)

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
# The kit-update lane's outline (plan, Section 8), in place of the one that
# flow/lane/floorplan.py derives from the netlist, so the chip's floorplan
# and the tops keep their lane. Pins, macros, taps and grid follow from it.
export DIE_AREA            = 0 0 105.840 90.720
export CORE_AREA           = 2.160 2.160 103.680 88.560
