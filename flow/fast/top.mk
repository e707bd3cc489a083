# ==============================================================================
# top.mk   Top level flow settings of the 1.1 GHz grade
# ==============================================================================
# The 1.0 GHz top's settings (flow/top/config.mk) with the grade's changes.
# CKB_FAST_PLATFORM and CKB_FAST_LIB_DIR name the updated kit, which the
# make rules that run the flow set: a platform folder that takes the
# installed kit's files except its layer RC and extraction rules, and the
# Liberty folder of flow/eco/platform.py.

include $(CKB_ROOT)/flow/top/config.mk

# ------------------------------------------------------------------------------
# Updated kit from the first stage on
# ------------------------------------------------------------------------------
export PLATFORM_DIR        = $(CKB_FAST_PLATFORM)
export LIB_DIR             = $(CKB_FAST_LIB_DIR)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is the kit-update top's, which the chip's floorplan holds. The
# queue mends add about 3,800 cells, and the spine that the synthesized area
# would give is one row pair taller (49.68 um, die 235.44 um high), so the
# spine keeps the base top's height.
export TOP_SPINE_HEIGHT    = 47.52

# ------------------------------------------------------------------------------
# Constraints: 909 ps core clock, 1,818 ps control clock; the port budgets
# stay in ps. Shift mode is the 1.0 GHz grade's.
# ------------------------------------------------------------------------------
export SDC_FILE            = $(CKB_ROOT)/constraints/ckb_top_fast_func.sdc
export TOP_SDC             = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The control clock mux's test input hangs on a trunk output within this
# reach (um). In the first routed run it took one 146 um away, whose BUFx2
# then drove 21.4 fF at 141 ps slew and put 96 spill ingress flip-flops up to
# 595 ps, outside the insertion window.
export TOP_MUX_REACH       = 40

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export REPAIR_VT_FIRST     = 1
# Flat timing reads hold from the scratchpad inputs about 18 ps worse at FF
# than the top's own session, as on the 1.0 GHz top (flow/clear/top.mk). On
# FT5, whose last repair took them with the top's margin alone, flat hold
# missed at FF on spill data inputs by 0.1 ps in function mode and 2.7 ps in
# shift mode, so the last repair takes those inputs with the 1.0 GHz top's
# 24 ps more.
export TOP_INPUT_HOLD_MARGIN = 24
