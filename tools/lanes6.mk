# ==============================================================================
# lanes6.mk   Six-lane derivative: RTL copy, top to GDS
# ==============================================================================
# make -f tools/lanes6.mk lanes6-rtl, lanes6-top-place, lanes6-top-final, or
# lanes6 for the routed top with its reports. The derivative runs the rules
# of tools/top.mk in build/lanes6/top with:
#   - release 1.1's RTL (build/clear/rtl) with NUM_LANES = 6 in a copy of the
#     package, which builds the spill and return rotators;
#   - the updated kit at 1.0 GHz from synthesis on: the Liberty of
#     flow/eco/platform.py with the banned cells dont_use, and its layer RC
#     and extraction rules in every stage;
#   - the kit-update lane's abstract, views and GDS in all six places;
#   - the flow settings of flow/lanes6/, with its own pin order and outline.

LEVEL := lanes6
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Updated platform and release 1.1's RTL, from their own rules
# ------------------------------------------------------------------------------
ECO_PLATFORM_MK := $(BUILD_ROOT)/eco/platform/platform.mk
ECO_RC          := $(BUILD_ROOT)/eco/layer_rc.tcl
CLEAR_RTL       := $(BUILD_ROOT)/clear/rtl
CLEAR_FILES     := $(BUILD_ROOT)/clear/files.f
-include $(ECO_PLATFORM_MK)

.PHONY: lanes6 lanes6-rtl lanes6-inputs lanes6-clean
.NOTPARALLEL:

$(ECO_PLATFORM_MK) $(ECO_RC): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk $(ECO_PLATFORM_MK) $(ECO_RC)

$(CLEAR_FILES): FORCE
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

# The flow reads the layer RC and the extraction rules from its platform
# folder in every stage, so the derivative's folder links every entry of
# the installed kit's but these two, which are the kit update's.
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

# ------------------------------------------------------------------------------
# Six-lane RTL copy
# ------------------------------------------------------------------------------
# Release 1.1's patched copy with one line of the package changed. The copy
# must differ from it in that line alone, so a package that no longer holds
# the line, or holds it twice, stops the build.
LANES6_RTL   := $(BUILD)/rtl
LANES6_FILES := $(BUILD)/files.f
LANE_LINE    := localparam int NUM_LANES = 8;

$(STAMPS)/rtl.hash: $(CLEAR_FILES) FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(CLEAR_RTL) $(CLEAR_FILES)

$(LANES6_FILES): $(STAMPS)/rtl.hash
	rm -rf $(LANES6_RTL) $@ && mkdir -p $(LANES6_RTL)
	cp $(CLEAR_RTL)/*.sv $(LANES6_RTL)/
	sed -i 's/^\( *\)$(LANE_LINE)$$/\1localparam int NUM_LANES = 6;/' $(LANES6_RTL)/ckb_pkg.sv
	@diff $(CLEAR_RTL)/ckb_pkg.sv $(LANES6_RTL)/ckb_pkg.sv > $(BUILD)/package.diff; \
	  if [ "$$(grep -c '^[<>]' $(BUILD)/package.diff)" != 2 ] || \
	     ! grep -q '^> *localparam int NUM_LANES = 6;$$' $(BUILD)/package.diff; then \
	    cat $(BUILD)/package.diff; echo "FAIL six-lane package: not exactly the lane count changed"; exit 1; fi
	@for file in $(CLEAR_RTL)/*.sv; do [ $$(basename $$file) = ckb_pkg.sv ] || \
	  cmp -s $$file $(LANES6_RTL)/$$(basename $$file) || \
	  { echo "FAIL six-lane RTL: $$(basename $$file) differs from release 1.1's"; exit 1; }; done
	sed -e 's|^build/clear/rtl/|build/lanes6/rtl/|' -e 's|^rtl/|build/lanes6/rtl/|' $(CLEAR_FILES) > $@
	@echo "PASS six-lane RTL: release 1.1's with NUM_LANES = 6"

lanes6-rtl: $(LANES6_FILES)

lanes6-inputs: $(STAMPS)/platform.done $(LANES6_FILES)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
KIT_LANE_VIEWS ?= $(BUILD_ROOT)/eco/lane/views
KIT_LANE_GDS   := $(BUILD_ROOT)/eco/lane/final/ckb_lane.gds

# A trial of other settings may give its own folder and settings file, which
# include the derivative's; the committed build uses these.
LANES6_TOP_BUILD ?= $(BUILD)/top
LANES6_CONFIG    ?= $(ROOT)/flow/lanes6/top.mk

LANES6_TOP = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(LANES6_TOP_BUILD) DESIGN_CONFIG=$(LANES6_CONFIG) \
  LEVEL_SCRIPTS="$(wildcard $(ROOT)/flow/lanes6/*.tcl)" \
  RTL_DIR=$(LANES6_RTL) TOP_LANES=6 PIN_ORDER=$(ROOT)/flow/lanes6/ckb_top.pins \
  SDC_FUNC=$(ROOT)/constraints/ckb_top_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_top_shift.sdc \
  LANE_VIEWS=$(KIT_LANE_VIEWS) LANE_GDS=$(KIT_LANE_GDS)

# The kit-update lane comes from its own rules.
$(KIT_LANE_VIEWS)/ckb_lane.lef $(KIT_LANE_GDS):
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/eco.mk eco-lane

# Synthesis reads the lane's timing view alone, so CI can give it the placed
# lane's abstract (KIT_LANE_VIEWS) without the kit-update lane's build.
lanes6-top-synth: lanes6-inputs $(KIT_LANE_VIEWS)/ckb_lane.lef
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-synth $(LANES6_TOP)

lanes6-top-%: lanes6-inputs $(KIT_LANE_VIEWS)/ckb_lane.lef $(KIT_LANE_GDS)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-$* $(LANES6_TOP)

lanes6: lanes6-top-final lanes6-top-bumps lanes6-top-routed-report lanes6-bumps-check

# Sign-off reads the bump feed points from the committed file, which must be
# the one that the placed top's grid gives.
LANES6_BUMPS := $(ROOT)/signoff/ckb_top_lanes6_bumps.toml

.PHONY: lanes6-bumps-check
lanes6-bumps-check: lanes6-top-bumps
	@cmp -s $(LANES6_TOP_BUILD)/ckb_top_bumps.toml $(LANES6_BUMPS) || \
	  { echo "FAIL six-lane bumps: $(LANES6_BUMPS) is not the placed grid's ($(LANES6_TOP_BUILD)/ckb_top_bumps.toml)"; exit 1; }
	@echo "PASS six-lane bumps: the committed feed points are the placed grid's"

lanes6-clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Parasitics of each corner for the hand-off and the flat checks
# ------------------------------------------------------------------------------
# The final database carries one SPEF, extracted with the SS rules. The
# hand-off takes ckb_top_slow.spef, _typical and _fast beside it, each
# extracted in a session of its own with the updated kit's rules of that
# corner.
TOP_FINAL     := $(BUILD)/top/final
LANES6_SPEF   := $(foreach corner,slow typical fast,$(TOP_FINAL)/ckb_top_$(corner).spef)

corner_spef = CORNER_RULES="$(1) $(2)" ROUTED_DB=$(TOP_FINAL)/ckb_top.odb SPEF_PREFIX=$(TOP_FINAL)/ckb_top \
  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/eco/write_spef.tcl \
  > $(BUILD)/top/spef_$(1).log 2>&1 || { tail -n 5 $(BUILD)/top/spef_$(1).log; exit 1; }

.PHONY: lanes6-top-spef
.SECONDARY: $(STAMPS)/top_spef.hash

lanes6-top-spef: $(LANES6_SPEF)

$(STAMPS)/top_spef.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(TOP_FINAL)/ckb_top.odb $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) \
	  $(ROOT)/flow/eco/write_spef.tcl

$(LANES6_SPEF) &: $(STAMPS)/top_spef.hash
	rm -f $(LANES6_SPEF)
	@$(call corner_spef,slow,$(ECO_RCX_SS))
	@$(call corner_spef,typical,$(ECO_RCX_TT))
	@$(call corner_spef,fast,$(ECO_RCX_FF))
