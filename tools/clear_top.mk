# ==============================================================================
# clear_top.mk   Lane and top of the 1.0 GHz product, synthesis to GDS
# ==============================================================================
# make -f tools/clear_top.mk clear-lane, clear-top-place, clear-top-final, or
# clear-top for the routed top with its bumps and reports. The lane runs the
# rules of tools/lane.mk in build/clear/lane and the top those of
# tools/top.mk in build/clear/top, both with:
#   - the release copy of the RTL (build/clear/rtl), which tools/clear.mk
#     patches with every mend of eco/;
#   - the updated kit at 1.0 GHz from synthesis on: the Liberty of
#     flow/eco/platform.py with the banned cells dont_use, and its layer RC
#     and extraction rules in every stage;
#   - the flow settings of flow/clear/lane.mk and flow/clear/top.mk.
# The top takes the lane's abstract and GDS in all eight places.

LEVEL := clear
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Updated platform and the release RTL, from their own rules
# ------------------------------------------------------------------------------
ECO_PLATFORM_MK := $(BUILD_ROOT)/eco/platform/platform.mk
ECO_RC          := $(BUILD_ROOT)/eco/layer_rc.tcl
CLEAR_RTL       := $(BUILD)/rtl
CLEAR_FILES     := $(BUILD)/files.f
-include $(ECO_PLATFORM_MK)

.PHONY: clear-lane clear-top clear-top-inputs clear-top-clean
.NOTPARALLEL:

$(ECO_PLATFORM_MK) $(ECO_RC): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk $(ECO_PLATFORM_MK) $(ECO_RC)

$(CLEAR_FILES): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

# The flow reads the layer RC and the extraction rules from its platform
# folder in every stage, so this folder links every entry of the installed
# kit's but these two, which are the kit update's.
UPDATED_PLATFORM := $(BUILD)/platform

$(STAMPS)/platform.hash: $(ECO_PLATFORM_MK) $(ECO_RC) FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(ECO_RC) $(ECO_RCX_SS) --text '$(PLATFORM_DIR) $(ECO_RC) $(ECO_RCX_SS)'

# The links' dates are their targets', so a file of its own marks the folder.
$(STAMPS)/platform.done: $(STAMPS)/platform.hash
	rm -rf $(UPDATED_PLATFORM) && mkdir -p $(UPDATED_PLATFORM)
	for entry in $(PLATFORM_DIR)/*; do \
	  case $$(basename $$entry) in setRC.tcl|rcx_patterns.rules) ;; \
	    *) ln -s $$entry $(UPDATED_PLATFORM)/ ;; esac; done
	ln -s $(ECO_RCX_SS) $(UPDATED_PLATFORM)/rcx_patterns.rules
	ln -s $(ECO_RC) $(UPDATED_PLATFORM)/setRC.tcl
	touch $@

clear-top-inputs: $(STAMPS)/platform.done $(CLEAR_FILES)

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
# The outline and pins are the kit-update lane's (flow/clear/lane.mk).
KIT_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

CLEAR_LANE = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(BUILD)/lane DESIGN_CONFIG=$(ROOT)/flow/clear/lane.mk RTL_DIR=$(CLEAR_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_lane_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_lane_shift.sdc \
  MACRO_LIBS="$(KIT_MACRO_LIBS)"

clear-lane-%: clear-top-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-$* $(CLEAR_LANE)

clear-lane: clear-lane-final clear-lane-abstract clear-lane-routed-report

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
CLEAR_LANE_VIEWS ?= $(BUILD)/lane/abstract
CLEAR_LANE_GDS   := $(BUILD)/lane/final/ckb_lane.gds

CLEAR_TOP = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(BUILD)/top DESIGN_CONFIG=$(ROOT)/flow/clear/top.mk RTL_DIR=$(CLEAR_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_top_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_top_shift.sdc \
  LANE_VIEWS=$(CLEAR_LANE_VIEWS) LANE_GDS=$(CLEAR_LANE_GDS)

# The top's stages first bring the lane to its abstract and GDS.
clear-top-%: clear-top-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-final lane-abstract $(CLEAR_LANE)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-$* $(CLEAR_TOP)

clear-top: clear-top-final clear-top-bumps clear-top-routed-report

clear-top-clean:
	rm -rf $(BUILD)/top

# ------------------------------------------------------------------------------
# Parasitics of each corner for the hand-off
# ------------------------------------------------------------------------------
# The final databases carry one SPEF, extracted with the SS rules. The
# hand-off takes NAME_slow.spef, _typical and _fast beside it, each
# extracted in a session of its own with the updated kit's rules of that
# corner.
CLEAR_SPEF_lane := $(foreach corner,slow typical fast,$(BUILD)/lane/final/ckb_lane_$(corner).spef)
CLEAR_SPEF_top  := $(foreach corner,slow typical fast,$(BUILD)/top/final/ckb_top_$(corner).spef)

# level, corner, rules
corner_spef = CORNER_RULES="$(2) $(3)" ROUTED_DB=$(BUILD)/$(1)/final/ckb_$(1).odb \
  SPEF_PREFIX=$(BUILD)/$(1)/final/ckb_$(1) \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/eco/write_spef.tcl \
  > $(BUILD)/$(1)/spef_$(2).log 2>&1 || { tail -n 5 $(BUILD)/$(1)/spef_$(2).log; exit 1; }

.PHONY: clear-lane-spef clear-top-spef
.SECONDARY: $(STAMPS)/lane_spef.hash $(STAMPS)/top_spef.hash

clear-lane-spef: $(CLEAR_SPEF_lane)
clear-top-spef:  $(CLEAR_SPEF_top)

$(STAMPS)/%_spef.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(BUILD)/$*/final/ckb_$*.odb $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) \
	  $(ROOT)/flow/eco/write_spef.tcl

$(CLEAR_SPEF_lane) &: $(STAMPS)/lane_spef.hash
	rm -f $(CLEAR_SPEF_lane)
	@$(call corner_spef,lane,slow,$(ECO_RCX_SS))
	@$(call corner_spef,lane,typical,$(ECO_RCX_TT))
	@$(call corner_spef,lane,fast,$(ECO_RCX_FF))

$(CLEAR_SPEF_top) &: $(STAMPS)/top_spef.hash
	rm -f $(CLEAR_SPEF_top)
	@$(call corner_spef,top,slow,$(ECO_RCX_SS))
	@$(call corner_spef,top,typical,$(ECO_RCX_TT))
	@$(call corner_spef,top,fast,$(ECO_RCX_FF))
