# ==============================================================================
# top.mk   Top level flow settings of the 1.0 GHz product
# ==============================================================================
# The base top's settings (flow/top/config.mk) on the updated kit.
# CKB_UPDATED_PLATFORM and CKB_UPDATED_LIB_DIR name it: a platform folder
# that takes the installed kit's files except its layer RC and extraction
# rules, and the Liberty folder of flow/eco/platform.py.

include $(CKB_ROOT)/flow/top/config.mk

# ------------------------------------------------------------------------------
# Updated kit from the first stage on
# ------------------------------------------------------------------------------
export PLATFORM_DIR        = $(CKB_UPDATED_PLATFORM)
export LIB_DIR             = $(CKB_UPDATED_LIB_DIR)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is the kit-update top's, which the chip's floorplan holds. The
# queue mends add about 3,800 cells, and the spine that the synthesized area
# would give is one row pair taller (49.68 um, die 235.44 um high), so the
# spine keeps the base top's height.
export TOP_SPINE_HEIGHT    = 47.52

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The control clock mux's test input hangs on a trunk output within this
# reach (um), as in the 1.1 GHz grade, where a tap 146 um away overloaded
# its buffer.
export TOP_MUX_REACH       = 40

# The divider register and the core clock gate hang on a trunk output
# within this reach (um). A tap 104 um away gave the divider's clock pin
# 62.4 ps of slew at TT, over the 60 ps limit.
export TOP_DIVIDER_REACH   = 80

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Flat timing reads hold from the scratchpad inputs about 18 ps worse at FF
# than the top's own session, since its reference is the mean arrival of
# every register, lanes included. With the top's margin alone two spill data
# inputs missed there by 0.1 ps (-0.07 and -0.03 ps), so the last repair
# takes those inputs with 24 ps more.
export TOP_INPUT_HOLD_MARGIN = 24
