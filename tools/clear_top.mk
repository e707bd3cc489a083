# ==============================================================================
# clear_top.mk   Top of the 1.0 GHz product, synthesis to GDS
# ==============================================================================
# make -f tools/clear_top.mk clear-top-place, clear-top-final, or clear-top
# for the routed top with its bumps and reports. The top runs the rules of
# tools/top.mk in build/clear/top with:
#   - the release copy of the RTL (build/clear/rtl), which tools/clear.mk
#     patches with the payload clear and the queue and order mends;
#   - the updated kit at 1.0 GHz from synthesis on: the Liberty of
#     flow/eco/platform.py with the banned cells dont_use, and its layer RC
#     and extraction rules in every stage;
#   - the kit-update lane's views and GDS in all eight places;
#   - the flow settings of flow/clear/top.mk.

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

.PHONY: clear-top clear-top-inputs clear-top-clean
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
# Top
# ------------------------------------------------------------------------------
KIT_LANE_VIEWS ?= $(BUILD_ROOT)/eco/lane/views
KIT_LANE_GDS   := $(BUILD_ROOT)/eco/lane/final/ckb_lane.gds

CLEAR_TOP = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(BUILD)/top DESIGN_CONFIG=$(ROOT)/flow/clear/top.mk RTL_DIR=$(CLEAR_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_top_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_top_shift.sdc \
  LANE_VIEWS=$(KIT_LANE_VIEWS) LANE_GDS=$(KIT_LANE_GDS)

# The kit-update lane comes from its own rules.
$(KIT_LANE_VIEWS)/ckb_lane.lef $(KIT_LANE_GDS):
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk eco-lane

clear-top-%: clear-top-inputs $(KIT_LANE_VIEWS)/ckb_lane.lef $(KIT_LANE_GDS)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-$* $(CLEAR_TOP)

clear-top: clear-top-final clear-top-bumps clear-top-routed-report

clear-top-clean:
	rm -rf $(BUILD)/top

# ------------------------------------------------------------------------------
# Parasitics of each corner for the hand-off
# ------------------------------------------------------------------------------
# The final database carries one SPEF, extracted with the SS rules. The
# hand-off takes ckb_top_slow.spef, _typical and _fast beside it, each
# extracted in a session of its own with the updated kit's rules of that
# corner.
CLEAR_FINAL := $(BUILD)/top/final
CLEAR_SPEF  := $(foreach corner,slow typical fast,$(CLEAR_FINAL)/ckb_top_$(corner).spef)

corner_spef = CORNER_RULES="$(1) $(2)" ROUTED_DB=$(CLEAR_FINAL)/ckb_top.odb SPEF_PREFIX=$(CLEAR_FINAL)/ckb_top \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/eco/write_spef.tcl \
  > $(BUILD)/top/spef_$(1).log 2>&1 || { tail -n 5 $(BUILD)/top/spef_$(1).log; exit 1; }

.PHONY: clear-top-spef
.SECONDARY: $(STAMPS)/top_spef.hash

clear-top-spef: $(CLEAR_SPEF)

$(STAMPS)/top_spef.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(CLEAR_FINAL)/ckb_top.odb $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) \
	  $(ROOT)/flow/eco/write_spef.tcl

$(CLEAR_SPEF) &: $(STAMPS)/top_spef.hash
	rm -f $(CLEAR_SPEF)
	@$(call corner_spef,slow,$(ECO_RCX_SS))
	@$(call corner_spef,typical,$(ECO_RCX_TT))
	@$(call corner_spef,fast,$(ECO_RCX_FF))
