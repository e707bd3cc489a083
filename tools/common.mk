# ==============================================================================
# common.mk   Tool commands and shared build settings
# ==============================================================================
# LEVEL names the level being built (lane or top). Each level keeps its build
# in build/LEVEL and its rules in tools/LEVEL.mk, which includes this file.

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
$(if $(LEVEL),,$(error LEVEL is not set: include common.mk from tools/LEVEL.mk))
DESIGN      ?= ckb_$(LEVEL)

# eqcheck refuses paths through the build link, so the real folder is used.
BUILD_ROOT  := $(shell mkdir -p $(ROOT)/build && realpath $(ROOT)/build)
BUILD       := $(BUILD_ROOT)/$(LEVEL)
STAMPS      := $(BUILD)/stamps
RTL_DIR     := $(ROOT)/rtl

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
THREADS     := 3
GATESYN     := gatesyn
LAYPNR      := /usr/local/bin/laypnr
EQCHECK     := eqcheck
POPPY       := poppy
OPENROAD    := openroad
PYTHON      := python3
FLOW_HOME   ?= /opt/orfs/flow

STAMP       := $(PYTHON) $(ROOT)/flow/common/stamp.py

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef

SLOW_LIBS    := $(foreach vt,LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES  := fakeram_256x64 fakeram7_256x32
MACRO_LIBS   := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# scan swap knows only rising-edge flops without set or reset. Flops and
# clock gates stay LVT, so SLVT goes to logic on late paths only.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* \
                DHL* DLL* DFF*_ASAP7_75t_SL
SLVT_LIMIT   := 32

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# A level sets SYNTH_SOURCES (package and top file), RESETS and BLACKBOXES.
# Other modules are found in rtl/ by file name. The first library sets the
# units, so the macros' views come last.
SYNTH_ENV    = SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=0.08 \
               SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
               SYNTH_SOURCES="$(SYNTH_SOURCES)" \
               SYNTH_LIBRARY_DIR=$(RTL_DIR) SYNTH_RESETS="$(RESETS)" \
               SYNTH_BLACKBOXES="$(BLACKBOXES)"
SYNTH_CMD    = $(SYNTH_ENV) $(GATESYN) $(ROOT)/tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# A speed grade gives its own flow settings, layer RC and extraction rules
# (tools/fast.mk); the 1.0 GHz builds take these.
DESIGN_CONFIG ?= $(ROOT)/flow/$(LEVEL)/config.mk
SET_RC       ?= $(PLATFORM_DIR)/setRC.tcl
RCX_FILE     ?= $(PLATFORM_DIR)/rcx_patterns.rules

# The OpenROAD flow scripts with laypnr as their OpenROAD. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line.
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(DESIGN_CONFIG) \
               WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base \
               OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
               DONT_USE_CELLS="$(DONT_USE)" \
               SYNTH_NETLIST_FILES=$(BUILD)/synth/$(DESIGN).v \
               CKB_ROOT=$(ROOT) CKB_BUILD=$(BUILD)
RESULTS      = $(BUILD)/orfs/results/asap7/$(DESIGN)/base

# One laypnr run of a flow script, with the kit read.
PNR_ENV      = CKB_ROOT=$(ROOT) CKB_BUILD=$(BUILD) DESIGN=$(DESIGN) \
               TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
               SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SET_RC=$(SET_RC)
PNR_CMD      = $(PNR_ENV) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Pictures: laypnr draws none, so OpenROAD's viewer renders the DEF.
IMAGE_CMD    = $(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQ_WALL      := 1800
REF_CMD      = $(GATESYN) ref --threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:
