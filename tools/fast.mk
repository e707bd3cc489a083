# ==============================================================================
# fast.mk   The 1.1 GHz grade of both levels, synthesis to GDS
# ==============================================================================
# make -f tools/fast.mk fast-lane-place, fast-top-final, or fast for both
# levels routed with their views. The grade runs the 1.0 GHz rules of
# tools/lane.mk and tools/top.mk in build/fast/lane and build/fast/top with:
#   - the updated kit from synthesis on: the Liberty of flow/eco/platform.py
#     with the 46 banned cells dont_use, and its layer RC and extraction rules
#     with M1 to M5 capacitance raised by 8%, in every stage;
#   - the grade's constraints (909 ps, the lane's 364/545 ps split);
#   - the flow settings of flow/fast/, which freeze the lane's outline and
#     take SLVT before upsizing;
#   - the release RTL at both levels: the copy in build/clear/rtl with every
#     mend of eco/, which tools/clear.mk makes.

LEVEL := fast
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Updated platform and the release RTL, from their own rules
# ------------------------------------------------------------------------------
ECO_PLATFORM_MK := $(BUILD_ROOT)/eco/platform/platform.mk
FAST_RC         := $(BUILD_ROOT)/eco/layer_rc.tcl
CLEAR_RTL       := $(BUILD_ROOT)/clear/rtl
CLEAR_FILES     := $(BUILD_ROOT)/clear/files.f
-include $(ECO_PLATFORM_MK)

.PHONY: fast fast-lane fast-top fast-inputs fast-clean fast-top-eco fast-top-eco-check
.NOTPARALLEL:

$(ECO_PLATFORM_MK) $(FAST_RC): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk $(ECO_PLATFORM_MK) $(FAST_RC)

# The flow reads the layer RC and the extraction rules from its platform
# folder in every stage, so the grade's folder links every entry of the
# installed kit's but these two, which are the kit update's.
FAST_PLATFORM := $(BUILD)/platform

$(STAMPS)/platform.hash: $(ECO_PLATFORM_MK) $(FAST_RC) FORCE
	@$(STAMP) $@ $(FAST_RC) $(ECO_RCX_SS) --text '$(PLATFORM_DIR) $(FAST_RC) $(ECO_RCX_SS)'

# The links' dates are their targets', so a file of its own marks the folder.
$(STAMPS)/platform.done: $(STAMPS)/platform.hash
	rm -rf $(FAST_PLATFORM) && mkdir -p $(FAST_PLATFORM)
	for entry in $(PLATFORM_DIR)/*; do \
	  case $$(basename $$entry) in setRC.tcl|rcx_patterns.rules) ;; \
	    *) ln -s $$entry $(FAST_PLATFORM)/ ;; esac; done
	ln -s $(ECO_RCX_SS) $(FAST_PLATFORM)/rcx_patterns.rules
	ln -s $(FAST_RC) $(FAST_PLATFORM)/setRC.tcl
	touch $@

fast-inputs: $(STAMPS)/platform.done
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear_tb.mk clear-rtl clear-tb

# ------------------------------------------------------------------------------
# Settings of both levels
# ------------------------------------------------------------------------------
KIT_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

FAST_KIT = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(FAST_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_FAST_PLATFORM=$(FAST_PLATFORM) CKB_FAST_LIB_DIR=$(ECO_LIB_DIR)

# SRAM power scaled with the access rate: 4.4 mW a data bank, 2.2 mW a table
FAST_LANE = $(FAST_KIT) BUILD=$(BUILD)/lane DESIGN_CONFIG=$(ROOT)/flow/fast/lane.mk \
  RTL_DIR=$(CLEAR_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_lane_fast_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_lane_fast_shift.sdc \
  MACRO_LIBS="$(KIT_MACRO_LIBS)" \
  MACRO_POWER="fakeram_256x64 0.0044 fakeram7_256x32 0.0022"

FAST_TOP = $(FAST_KIT) BUILD=$(BUILD)/top DESIGN_CONFIG=$(ROOT)/flow/fast/top.mk \
  RTL_DIR=$(CLEAR_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_top_fast_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_top_shift.sdc \
  LANE_VIEWS=$(BUILD)/lane/abstract LANE_GDS=$(BUILD)/lane/final/ckb_lane.gds

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# fast-lane-STAGE runs lane-STAGE of tools/lane.mk for the grade, and
# fast-top-STAGE runs top-STAGE of tools/top.mk; the top's stages first
# bring the grade's lane to its views.
fast-lane-%: fast-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-$* $(FAST_LANE)

fast-top-%: fast-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-final lane-abstract $(FAST_LANE)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-$* $(FAST_TOP)

fast-lane: fast-lane-final fast-lane-abstract fast-lane-routed-report
fast-top:  fast-top-final fast-top-bumps fast-top-routed-report fast-top-eco
fast:      fast-lane fast-top

fast-clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Design descriptions for sign-off
# ------------------------------------------------------------------------------
# The grade keeps the release RTL and bench: its descriptions are those of
# the 1.0 GHz product, designs/ckb_lane_clear.json and
# designs/ckb_top_clear.json, at 909 ps with the grade's flow settings and
# constraints. fast-design writes the committed files, fast-design-check
# compares them with what it would write.
FAST_DESIGNS := $(ROOT)/designs
CLEAR_DESIGN := $(ROOT)/designs/ckb_top_clear.json
CLEAR_LANE_DESIGN := $(ROOT)/designs/ckb_lane_clear.json

fast_clock = .clocks |= map(.period_ns = 0.909 | .target_ns = 0.909)
fast_lane_design = jq '$(fast_clock) \
   | .flow = {config: "flow/fast/lane.mk", sdc: ["constraints/ckb_lane_fast_func.sdc"]}' \
  $(CLEAR_LANE_DESIGN)
fast_top_design = jq '$(fast_clock) \
   | .flow = {config: "flow/fast/top.mk", sdc: ["constraints/ckb_top_fast_func.sdc"]}' \
  $(CLEAR_DESIGN)

.PHONY: fast-design fast-design-check
fast-design:
	$(fast_lane_design) > $(FAST_DESIGNS)/ckb_lane_fast.json
	$(fast_top_design) > $(FAST_DESIGNS)/ckb_top_fast.json

fast-design-check:
	@mkdir -p $(BUILD)
	$(fast_lane_design) > $(BUILD)/ckb_lane_fast.json
	$(fast_top_design) > $(BUILD)/ckb_top_fast.json
	@for level in lane top; do \
	  diff $(BUILD)/ckb_$${level}_fast.json $(FAST_DESIGNS)/ckb_$${level}_fast.json || \
	    { echo "FAIL designs/ckb_$${level}_fast.json differs from what fast-design writes"; exit 1; }; \
	  echo "PASS designs/ckb_$${level}_fast.json"; done

# ------------------------------------------------------------------------------
# Parasitics of each corner for the hand-off
# ------------------------------------------------------------------------------
# The final databases carry one SPEF, extracted with the SS rules. The
# hand-off takes NAME_slow.spef, NAME_typical.spef and NAME_fast.spef beside
# it, each extracted in a session of its own with the updated kit's rules of
# that corner.
FAST_SPEF_lane := $(foreach corner,slow typical fast,$(BUILD)/lane/final/ckb_lane_$(corner).spef)
FAST_SPEF_top  := $(foreach corner,slow typical fast,$(BUILD)/top/final/ckb_top_$(corner).spef)

corner_spef = CORNER_RULES="$(2) $(3)" ROUTED_DB=$(BUILD)/$(1)/final/ckb_$(1).odb \
  SPEF_PREFIX=$(BUILD)/$(1)/final/ckb_$(1) \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/eco/write_spef.tcl \
  > $(BUILD)/$(1)/spef_$(2).log 2>&1 || { tail -n 5 $(BUILD)/$(1)/spef_$(2).log; exit 1; }

.PHONY: fast-lane-spef fast-top-spef
.SECONDARY: $(STAMPS)/lane_spef.hash $(STAMPS)/top_spef.hash

fast-lane-spef: $(FAST_SPEF_lane)
fast-top-spef:  $(FAST_SPEF_top)

$(STAMPS)/%_spef.hash: FORCE
	@$(STAMP) $@ $(BUILD)/$*/final/ckb_$*.odb $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) \
	  $(ROOT)/flow/eco/write_spef.tcl

$(FAST_SPEF_lane) &: $(STAMPS)/lane_spef.hash
	rm -f $(FAST_SPEF_lane)
	@$(call corner_spef,lane,slow,$(ECO_RCX_SS))
	@$(call corner_spef,lane,typical,$(ECO_RCX_TT))
	@$(call corner_spef,lane,fast,$(ECO_RCX_FF))

$(FAST_SPEF_top) &: $(STAMPS)/top_spef.hash
	rm -f $(FAST_SPEF_top)
	@$(call corner_spef,top,slow,$(ECO_RCX_SS))
	@$(call corner_spef,top,typical,$(ECO_RCX_TT))
	@$(call corner_spef,top,fast,$(ECO_RCX_FF))

# ------------------------------------------------------------------------------
# Headroom paths of the grade at SS
# ------------------------------------------------------------------------------
# After the clock tree on placement estimates, on global routes, and on the
# flow's extraction of the routed database, one session each
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/ckb_$(1)/base
PATHS_LIBS_lane = $(ECO_SLOW_LIBS) $(KIT_MACRO_LIBS)
PATHS_LIBS_top  = $(ECO_SLOW_LIBS) $(BUILD)/lane/views/ckb_lane_slow.lib
PATHS_SDC_lane  = $(ROOT)/constraints/ckb_lane_fast_func.sdc
PATHS_SDC_top   = $(ROOT)/constraints/ckb_top_fast_func.sdc
PATHS_DB_cts    = $(call ORFS_RESULTS,$(1))/4_cts.odb
PATHS_DB_grt    = $(call ORFS_RESULTS,$(1))/5_1_grt.odb
PATHS_DB_final  = $(BUILD)/$(1)/final/ckb_$(1).odb
PATHS_GUIDES_grt = $(call ORFS_RESULTS,$(1))/route.guide
PATHS_SPEF_final = $(BUILD)/$(1)/final/ckb_$(1).spef

# level, stage
paths_run = CORNER_LIBS="$(PATHS_LIBS_$(1))" CORNER_NAME=slow PATHS_LEVEL=$(1) \
  PATHS_DB=$(call PATHS_DB_$(2),$(1)) GUIDES=$(call PATHS_GUIDES_$(2),$(1)) \
  SPEF=$(call PATHS_SPEF_$(2),$(1)) SDC=$(PATHS_SDC_$(1)) SET_RC=$(FAST_RC) \
  REPORT=$(BUILD)/$(1)/reports/paths_$(2).txt \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/fast/report_paths.tcl \
  > $(BUILD)/$(1)/paths_$(2).log 2>&1

# The level targets are pattern rules, which make skips for phony targets.
.PHONY: fast-paths
fast-paths-%: fast-inputs
	@mkdir -p $(BUILD)/$*/reports
	@for stage in cts grt final; do \
	  case $$stage in \
	    cts) $(call paths_run,$*,cts) ;; grt) $(call paths_run,$*,grt) ;; \
	    final) $(call paths_run,$*,final) ;; esac || \
	    { tail -5 $(BUILD)/$*/paths_$$stage.log; exit 1; }; \
	  sed -n '1,/^worst hold/p' $(BUILD)/$*/reports/paths_$$stage.txt; done

fast-paths: fast-paths-lane fast-paths-top

# ------------------------------------------------------------------------------
# Closing ECO of the grade's top
# ------------------------------------------------------------------------------
# The flow's last repair reads both corners in one session, which takes the
# port references at SS up to 18 ps earlier than a session of the slow
# corner alone, as sign-off's is (run FT7: +12.7 ps there against -5.3 ps
# alone, at lane 4's scan_in[1] from a top scan input). A threshold swap
# (flow/lanes6/eco_vt.tcl) gives the LVT logic cells on every path under the
# flow's setup margin their SLVT twins, which have the same outline and pins,
# so no cell and no wire moves. The flow's final report and GDS merge then
# run on the swapped database in a variant of their own, and each corner's
# parasitics are extracted again. The delivered top is build/fast/top/eco/final.
FAST_ECO           := $(BUILD)/top/eco
FAST_ECO_FINAL     := $(FAST_ECO)/final
FAST_ECO_WORK      := $(FAST_ECO)/orfs
FAST_ECO_RESULTS   := $(FAST_ECO_WORK)/results/asap7/ckb_top/eco
FAST_TOP_FINAL     := $(BUILD)/top/final
FAST_ECO_SLOW      := $(ECO_SLOW_LIBS) $(BUILD)/lane/views/ckb_lane_slow.lib
FAST_ECO_FAST      := $(ECO_FAST_LIBS) $(BUILD)/lane/views/ckb_lane_fast.lib
FAST_SWAP_DONT_USE := $(filter-out *xp*_ASAP7* *x1p*_ASAP7*,$(ECO_DONT_USE))
FAST_ECO_VT_ENV     = SLOW_CORNER_LIBS="$(FAST_ECO_SLOW)" FAST_CORNER_LIBS="$(FAST_ECO_FAST)" \
  CORNER_LIBS="$(FAST_ECO_SLOW)" SDC=$(ROOT)/constraints/ckb_top_fast_func.sdc SET_RC=$(FAST_RC) \
  SWAP_DONT_USE="$(strip $(FAST_SWAP_DONT_USE))" SETUP_MARGIN=20 HOLD_MARGIN=5 SLEW_TARGET=295 \
  MAX_ROUNDS=10
FAST_ECO_SPEF      := $(foreach corner,slow typical fast,$(FAST_ECO_FINAL)/ckb_top_$(corner).spef)

fast_eco_run = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || \
  { tail -n 5 $(2); exit 1; }
fast_eco_spef = CORNER_RULES="$(1) $(2)" ROUTED_DB=$(FAST_ECO_FINAL)/ckb_top.odb \
  SPEF_PREFIX=$(FAST_ECO_FINAL)/ckb_top \
  $(call fast_eco_run,$(ROOT)/flow/eco/write_spef.tcl,$(FAST_ECO)/spef_$(1).log)

.SECONDARY: $(STAMPS)/top_eco_vt.hash $(STAMPS)/top_eco_final.hash

fast-top-eco: $(FAST_ECO_FINAL)/ckb_top.def

$(STAMPS)/top_eco_vt.hash: $(FAST_SPEF_top) FORCE
	@$(STAMP) $@ $(FAST_TOP_FINAL)/ckb_top.odb $(FAST_SPEF_top) $(FAST_ECO_SLOW) $(FAST_ECO_FAST) \
	  $(ROOT)/constraints/ckb_top_fast_func.sdc $(FAST_RC) $(ROOT)/flow/eco/changes.tcl \
	  $(ROOT)/flow/lanes6/eco_vt.tcl --text '$(FAST_ECO_VT_ENV)'

$(FAST_ECO)/01_vt.odb: $(STAMPS)/top_eco_vt.hash
	rm -rf $(FAST_ECO) && mkdir -p $(FAST_ECO)/reports
	@$(FAST_ECO_VT_ENV) IN_DB=$(FAST_TOP_FINAL)/ckb_top.odb IN_DEF=$(FAST_ECO)/00_base.def \
	  SPEF_SLOW=$(FAST_TOP_FINAL)/ckb_top_slow.spef SPEF_FAST=$(FAST_TOP_FINAL)/ckb_top_fast.spef \
	  REPORT=$(FAST_ECO)/reports/01_vt.txt CHANGES=$(FAST_ECO)/01_vt.changes OUT_DB=$@.part \
	  OUT_DEF=$(FAST_ECO)/01_vt.def \
	  $(call fast_eco_run,$(ROOT)/flow/lanes6/eco_vt.tcl,$(FAST_ECO)/01_vt.log)
	@cat $(FAST_ECO)/reports/01_vt.txt
	mv $@.part $@

# The flow's final report and GDS merge on the swapped database, and each
# corner's parasitics
$(STAMPS)/top_eco_final.hash: $(FAST_ECO)/01_vt.odb FORCE
	@$(STAMP) $@ $< $(FAST_TOP_FINAL)/ckb_top.sdc $(BUILD)/lane/final/ckb_lane.gds $(ROOT)/flow/fast/top.mk \
	  $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) $(ROOT)/flow/eco/write_spef.tcl --text '$(FAST_TOP)'

$(FAST_ECO_FINAL)/ckb_top.def: $(STAMPS)/top_eco_final.hash
	rm -rf $(FAST_ECO_WORK) $(FAST_ECO_FINAL) && mkdir -p $(FAST_ECO_RESULTS) $(FAST_ECO_FINAL)
	cp $(FAST_ECO)/01_vt.odb $(FAST_ECO_RESULTS)/6_1_fill.odb
	cp $(FAST_TOP_FINAL)/ckb_top.sdc $(FAST_ECO_RESULTS)/6_1_fill.sdc
	cp $(FAST_TOP_FINAL)/ckb_top.sdc $(FAST_ECO_RESULTS)/6_final.sdc
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-eco-report $(FAST_TOP) ECO_WORK=$(FAST_ECO_WORK) \
	  > $(FAST_ECO)/final.log 2>&1 || { tail -n 5 $(FAST_ECO)/final.log; exit 1; }
	for kind in odb v spef sdc gds; do \
	  cp $(FAST_ECO_RESULTS)/6_final.$$kind $(FAST_ECO_FINAL)/ckb_top.$$kind; done
	@$(call fast_eco_spef,slow,$(ECO_RCX_SS))
	@$(call fast_eco_spef,typical,$(ECO_RCX_TT))
	@$(call fast_eco_spef,fast,$(ECO_RCX_FF))
	cp $(FAST_ECO_RESULTS)/6_final.def $@

# The swap must change thresholds alone: same instances and places, each
# changed cell its threshold twin, and pins and wires equal line for line.
fast-top-eco-check: $(FAST_ECO_FINAL)/ckb_top.def
	@$(PYTHON) $(ROOT)/scripts/vt_swap_check.py --base $(FAST_ECO)/00_base.def --eco $(FAST_ECO)/01_vt.def
