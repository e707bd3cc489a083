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
#   - release 1.1's RTL at the top: the copy in build/clear/rtl with the
#     return payload clear patch, which tools/clear.mk makes.

LEVEL := fast
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Updated platform and release 1.1's RTL, from their own rules
# ------------------------------------------------------------------------------
ECO_PLATFORM_MK := $(BUILD_ROOT)/eco/platform/platform.mk
FAST_RC         := $(BUILD_ROOT)/eco/layer_rc.tcl
CLEAR_RTL       := $(BUILD_ROOT)/clear/rtl
CLEAR_FILES     := $(BUILD_ROOT)/clear/files.f
-include $(ECO_PLATFORM_MK)

.PHONY: fast fast-lane fast-top fast-inputs fast-clean
.NOTPARALLEL:

$(ECO_PLATFORM_MK) $(FAST_RC): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk $(ECO_PLATFORM_MK) $(FAST_RC)

# The flow reads the layer RC and the extraction rules from its platform
# folder in every stage, so the grade's folder links every entry of the
# installed kit's but these two, which are the kit update's.
FAST_PLATFORM := $(BUILD)/platform

$(STAMPS)/platform.hash: $(ECO_PLATFORM_MK) $(FAST_RC) FORCE
	@$(STAMP) $@ $(FAST_RC) $(ECO_RCX_SS) --text '$(PLATFORM_DIR) $(FAST_RC) $(ECO_RCX_SS)'

$(FAST_PLATFORM)/setRC.tcl: $(STAMPS)/platform.hash
	rm -rf $(FAST_PLATFORM) && mkdir -p $(FAST_PLATFORM)
	for entry in $(PLATFORM_DIR)/*; do \
	  case $$(basename $$entry) in setRC.tcl|rcx_patterns.rules) ;; \
	    *) ln -s $$entry $(FAST_PLATFORM)/ ;; esac; done
	ln -s $(ECO_RCX_SS) $(FAST_PLATFORM)/rcx_patterns.rules
	ln -s $(FAST_RC) $@

fast-inputs: $(FAST_PLATFORM)/setRC.tcl
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

# ------------------------------------------------------------------------------
# Settings of both levels
# ------------------------------------------------------------------------------
KIT_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

FAST_KIT = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(FAST_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_FAST_PLATFORM=$(FAST_PLATFORM) CKB_FAST_LIB_DIR=$(ECO_LIB_DIR)

# SRAM power scaled with the access rate: 4.4 mW a data bank, 2.2 mW a table
FAST_LANE = $(FAST_KIT) BUILD=$(BUILD)/lane DESIGN_CONFIG=$(ROOT)/flow/fast/lane.mk \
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
fast-top:  fast-top-final fast-top-bumps fast-top-routed-report
fast:      fast-lane fast-top

fast-clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Design descriptions for sign-off
# ------------------------------------------------------------------------------
# The grade keeps release 1.1's RTL and bench: the top's description is
# designs/ckb_top_clear.json with every run, and the lane's takes the same
# bench and runs; both at 909 ps with the grade's flow settings and
# constraints. fast-design writes the committed files, fast-design-check
# compares them with what it would write.
FAST_DESIGNS := $(ROOT)/designs
CLEAR_DESIGN := $(ROOT)/designs/ckb_top_clear.json

fast_clock = .clocks |= map(.period_ns = 0.909 | .target_ns = 0.909)
fast_lane_design = jq --slurpfile clear $(CLEAR_DESIGN) \
  '$(fast_clock) \
   | .bench.files = [$$clear[0].files[] | select(test("ckb_(reset_sync|clock_divider|clock_mux|clock_reset|spill_rotator|spill_ingress|tile_allocator|return_rotator|return_aligner|ctrl_regs|top)\\.sv$$"))] + $$clear[0].bench.files \
   | .bench.plusargs = $$clear[0].bench.plusargs \
   | .flow = {config: "flow/fast/lane.mk", sdc: ["constraints/ckb_lane_fast_func.sdc"]}' \
  $(ROOT)/designs/ckb_lane.json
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
