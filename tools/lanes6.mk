# ==============================================================================
# lanes6.mk   Six-lane derivative: RTL copy, top to GDS
# ==============================================================================
# make -f tools/lanes6.mk lanes6-rtl, lanes6-top-place, lanes6-top-final, or
# lanes6 for the routed top with its reports. The derivative runs the rules
# of tools/top.mk in build/lanes6/top with:
#   - the release RTL (build/clear/rtl) with NUM_LANES = 6 in a copy of the
#     package, which builds the spill and return rotators;
#   - the updated kit at 1.0 GHz from synthesis on: the Liberty of
#     flow/eco/platform.py with the banned cells dont_use, and its layer RC
#     and extraction rules in every stage;
#   - the 1.0 GHz product's lane (tools/clear_top.mk) in all six places;
#   - the flow settings of flow/lanes6/, with its own pin order and outline.
# The flow lays the top out against release 1.7's lane, and the closing ECO
# takes it onto the mended lane (see the base lane below).

LEVEL := lanes6
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Updated platform and the release RTL, from their own rules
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
# The release copy with one line of the package changed. The copy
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
	  { echo "FAIL six-lane RTL: $$(basename $$file) differs from the release copy's"; exit 1; }; done
	sed -e 's|^build/clear/rtl/|build/lanes6/rtl/|' -e 's|^rtl/|build/lanes6/rtl/|' $(CLEAR_FILES) > $@
	@echo "PASS six-lane RTL: the release copy with NUM_LANES = 6"

lanes6-rtl: $(LANES6_FILES)

lanes6-inputs: $(STAMPS)/platform.done $(LANES6_FILES)

# ------------------------------------------------------------------------------
# Base lane: release 1.7's lane, the top flow's reference
# ------------------------------------------------------------------------------
# Laid out from synthesis against the mended lane, the top failed global
# routing (run L6-27: 6 gcell edges short of tracks in the middle column's
# spine, where release 1.7's L6-25 had none). The top RTL is unchanged and
# the lane's LEF view is too, so the flow lays the top out as in release
# 1.7, against the lane of the release copy without
# eco/pop_ahead_rtl.patch, built here by the 1.0 GHz lane's rules. The
# closing ECO, its GDS merge and every later check take the mended lane.
BASE_RTL        := $(BUILD)/base_rtl
BASE_LANE_BUILD := $(BUILD)/base_lane
BASE_LANE_VIEWS := $(BASE_LANE_BUILD)/abstract
BASE_LANE_GDS   := $(BASE_LANE_BUILD)/final/ckb_lane.gds
AHEAD_PATCH     := $(ROOT)/eco/pop_ahead_rtl.patch
BASE_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(STAMPS)/base_rtl.hash: $(CLEAR_FILES) FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(CLEAR_RTL) $(AHEAD_PATCH)

$(BASE_RTL)/ckb_lane.sv: $(STAMPS)/base_rtl.hash
	rm -rf $(BASE_RTL) && mkdir -p $(BASE_RTL)
	cp $(CLEAR_RTL)/*.sv $(BASE_RTL)/
	cd $(BUILD) && sed 's|/rtl/|/base_rtl/|' $(AHEAD_PATCH) | \
	  patch -R -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- > $(BUILD)/base_rtl.log 2>&1 || \
	  { cat $(BUILD)/base_rtl.log; echo "FAIL $(notdir $(AHEAD_PATCH)) does not come out of the release copy"; exit 1; }

BASE_LANE = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(BASE_LANE_BUILD) DESIGN_CONFIG=$(ROOT)/flow/clear/lane.mk RTL_DIR=$(BASE_RTL) \
  SDC_FUNC=$(ROOT)/constraints/ckb_lane_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_lane_shift.sdc \
  MACRO_LIBS="$(BASE_MACRO_LIBS)"

.PHONY: lanes6-base-lane
lanes6-base-lane: lanes6-inputs $(BASE_RTL)/ckb_lane.sv
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-final lane-abstract $(BASE_LANE)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear_top.mk clear-lane-final clear-lane-abstract
	@cmp -s $(BASE_LANE_VIEWS)/ckb_lane.lef $(CLEAR_LANE_VIEWS)/ckb_lane.lef || \
	  { echo "FAIL the base lane's LEF view differs from the mended lane's"; exit 1; }
	@echo "PASS base lane: release 1.7's lane, LEF view equal to the mended lane's"

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
CLEAR_LANE_VIEWS ?= $(BUILD_ROOT)/clear/lane/abstract
CLEAR_LANE_GDS   := $(BUILD_ROOT)/clear/lane/final/ckb_lane.gds
# The flow's lane views; CI gives synthesis the placed base level's abstract
TOP_LANE_VIEWS   ?= $(BASE_LANE_VIEWS)

# A trial of other settings may give its own folder and settings file, which
# include the derivative's; the committed build uses these.
LANES6_TOP_BUILD ?= $(BUILD)/top
LANES6_CONFIG    ?= $(ROOT)/flow/lanes6/top.mk

# The flow's hooks of the derivative; the closing ECO's scripts (eco_*.tcl)
# run after the flow and do not count in its stages.
LANES6_HOOKS := $(filter-out $(ROOT)/flow/lanes6/eco_%.tcl,$(wildcard $(ROOT)/flow/lanes6/*.tcl))

LANES6_TOP = LIB_DIR=$(ECO_LIB_DIR) SET_RC=$(ECO_RC) RCX_FILE=$(ECO_RCX_SS) \
  DONT_USE="$(strip $(ECO_DONT_USE))" \
  CKB_UPDATED_PLATFORM=$(UPDATED_PLATFORM) CKB_UPDATED_LIB_DIR=$(ECO_LIB_DIR) \
  BUILD=$(LANES6_TOP_BUILD) DESIGN_CONFIG=$(LANES6_CONFIG) \
  LEVEL_SCRIPTS="$(LANES6_HOOKS)" \
  RTL_DIR=$(LANES6_RTL) TOP_LANES=6 PIN_ORDER=$(ROOT)/flow/lanes6/ckb_top.pins \
  SDC_FUNC=$(ROOT)/constraints/ckb_top_func.sdc \
  SDC_SHIFT=$(ROOT)/constraints/ckb_top_shift.sdc \
  LANE_VIEWS=$(TOP_LANE_VIEWS) LANE_GDS=$(BASE_LANE_GDS)

# The closing ECO's final report and GDS merge take the mended lane.
LANES6_ECO_TOP = $(filter-out LANE_VIEWS=% LANE_GDS=%,$(LANES6_TOP)) \
  LANE_VIEWS=$(CLEAR_LANE_VIEWS) LANE_GDS=$(CLEAR_LANE_GDS)

# The lanes come from their own rules.
$(BASE_LANE_VIEWS)/ckb_lane.lef:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lanes6.mk lanes6-base-lane
$(CLEAR_LANE_VIEWS)/ckb_lane.lef $(CLEAR_LANE_GDS):
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear_top.mk clear-lane-final clear-lane-abstract

# Synthesis reads the lane's timing view alone, so CI can give it the placed
# lane's abstract (CLEAR_LANE_VIEWS) without the routed lane's build.
lanes6-top-synth: lanes6-inputs $(TOP_LANE_VIEWS)/ckb_lane.lef
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-synth $(LANES6_TOP)

lanes6-top-%: lanes6-inputs lanes6-base-lane
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-$* $(LANES6_TOP)

lanes6: lanes6-top-final lanes6-top-bumps lanes6-top-routed-report lanes6-bumps-check lanes6-eco \
        lanes6-eco-check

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

# ------------------------------------------------------------------------------
# Closing ECO on the routed top
# ------------------------------------------------------------------------------
# Seven stages on the routed top, each writing build/lanes6/eco/NN_stage.odb:
#   1 threshold swap (flow/lanes6/eco_vt.tcl): LVT logic cells on the paths
#     that miss setup, and the drivers of pins near the slew limit, take their
#     SLVT twins, which have the same outline and pins, so no wire moves;
#   2 piled-up repeater chains out of the late paths (eco_chains.tcl), then
#     a clock repeater halfway to the divider where the tree hung it on a
#     trunk output beyond DIVIDER_REACH (eco_divider.tcl), and larger
#     buffers on the constant test-mode nets over their slew limit
#     (eco_slew.tcl);
#   3 incremental route of the changed nets, then setup and hold repair on
#     the extracted routes (hooks/lanes6_eco_post_route.tcl), setup to a
#     margin of ECO_REPAIR_SETUP;
#   4 a second threshold swap on the repaired top's parasitics;
#   5 the repair on the extracted routes once more, from the swapped cells,
#     and shift mode's hold in a session of its own;
#   6 the port paths that flat timing, which takes the port reference at the
#     mean clock arrival of the whole hierarchy, lists under their targets:
#     their external delays are calibrated to it in a session of the top
#     (flow/lanes6/eco_port_budgets.tcl) and setup and hold are repaired on
#     them (hooks/lanes6_eco_port_repair.tcl), then the repeaters of the
#     paths that a session laid out as sign-off's reads short go back on
#     their line (eco_straighten.tcl) and their nets are routed again;
#   7 the reset inputs' hold in shift mode, repaired with a margin for the
#     flat reference (eco_reset_hold.tcl), which writes 07_reset.odb.
# The stock platform's weak-size patterns (*xp*, *x1p*) keep synthesis from
# choosing those sizes; a swap keeps each cell's size, so they are lifted for
# it, and the kit update's banned cells, the flip-flops, clock gates and
# latches stay barred. The flow's final report and GDS merge then run on the
# filled database in a variant of their own, and each corner's parasitics
# are extracted again. The delivered top is build/lanes6/eco/final.
LANES6_ECO    := $(BUILD)/eco
ECO_FINAL     := $(LANES6_ECO)/final
ECO_WORK      := $(LANES6_ECO)/orfs
ECO_RESULTS   := $(ECO_WORK)/results/asap7/ckb_top/eco
SWAP_DONT_USE := $(filter-out *xp*_ASAP7* *x1p*_ASAP7*,$(ECO_DONT_USE))
ECO_FILL      := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 \
                   DECAPx4 DECAPx6 DECAPx10))
ECO_SLOW      := $(ECO_SLOW_LIBS) $(CLEAR_LANE_VIEWS)/ckb_lane_slow.lib
ECO_FAST      := $(ECO_FAST_LIBS) $(CLEAR_LANE_VIEWS)/ckb_lane_fast.lib
ECO_SDC       := $(ROOT)/constraints/ckb_top_func.sdc
ROUTE_THREADS := 8
# The top flow's margins
ECO_SETUP     := 20
ECO_HOLD      := 3
# The repair's setup margin (ps): with none, the router read +0.6 ps after
# stage 5 and sign-off -1.2 ps at one clock gate's enable from sp_ret_ready
# (run L6-22)
ECO_REPAIR_SETUP := 10

ECO_LIBS_ENV  = SLOW_CORNER_LIBS="$(ECO_SLOW)" FAST_CORNER_LIBS="$(ECO_FAST)" CORNER_LIBS="$(ECO_SLOW)" \
  SDC=$(ECO_SDC) SET_RC=$(ECO_RC)
ECO_VT_ENV    = $(ECO_LIBS_ENV) SWAP_DONT_USE="$(strip $(SWAP_DONT_USE))" SETUP_MARGIN=0 HOLD_MARGIN=5 \
  SLEW_TARGET=295 MAX_ROUNDS=10
ECO_CHAIN_ENV = $(ECO_LIBS_ENV) SETUP_MARGIN=$(ECO_SETUP) CHAIN_LENGTH=4 CHAIN_SPAN=40
# The divider's clock repeater: beyond the 1.0 GHz top's divider reach of
# 80 um, the trunk output 111.5 um away gave 62.4 ps of slew at TT (run L6-22)
ECO_DIVIDER_ENV = $(ECO_LIBS_ENV) DIVIDER_INST='u_clock_reset.u_divider.divider_state$$_DFF_P_' \
  DIVIDER_REACH=80 DIVIDER_SPLIT=0.5 DIVIDER_RADIUS=10 DIVIDER_BUFFER=BUFx8_ASAP7_75t_L
# Repeaters move only on paths that sign-off's view reads 5 ps short or
# more, in a session of the slow corner alone (run L6-25)
ECO_STRAIGHT_ENV = SLOW_CORNER_LIBS="$(ECO_SLOW)" SDC=$(ECO_SDC) SET_RC=$(ECO_RC) RCX_RULES=$(ECO_RCX_SS) \
  STRAIGHT_SLACK=-5 STRAIGHT_MIN=5
ECO_REROUTE_ENV  = $(ECO_LIBS_ENV) DONT_USE="$(strip $(ECO_DONT_USE))" MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 CLOCK_ROUTING_LAYERS=M5-M7 ROUTE_EXTRA_NETS= RCX_RULES=$(ECO_RCX_SS)
ECO_SLEW_ENV  = $(ECO_LIBS_ENV) SLEW_SIZES="HB1xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f" \
  SLEW_ROUNDS=6
ECO_ROUTE_ENV = $(ECO_LIBS_ENV) DONT_USE="$(strip $(ECO_DONT_USE))" MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 CLOCK_ROUTING_LAYERS=M5-M7 ROUTE_EXTRA_NETS= RCX_RULES=$(ECO_RCX_SS) \
  POST_ROUTE_TCL=$(ROOT)/tools/hooks/lanes6_eco_post_route.tcl HOLD_MARGIN=$(ECO_HOLD) \
  SETUP_MARGIN=$(ECO_REPAIR_SETUP) AREA_PER_PERIOD=20 REPAIR_ROUNDS=6
ECO_RUN       = $(LAYPNR) -no_init -no_splash -threads $(1) -exit $(2) > $(3) 2>&1 || \
  { tail -n 5 $(3); exit 1; }
ECO_INPUTS    = $(ECO_SLOW) $(ECO_FAST) $(ECO_SDC) $(ECO_RC) $(ROOT)/flow/eco/changes.tcl

eco_spef = CORNER_RULES="$(1) $(2)" ROUTED_DB=$(3) SPEF_PREFIX=$(4) \
  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/eco/write_spef.tcl,$(LANES6_ECO)/spef_$(1).log)

.PHONY: lanes6-eco lanes6-eco-check
.SECONDARY: $(addprefix $(STAMPS)/eco_,vt.hash chains.hash divider.hash slew.hash straighten.hash route.hash vt2.hash repair.hash ports.hash reset.hash final.hash)

lanes6-eco: $(ECO_FINAL)/ckb_top.def

# 1 Threshold swap on the routed top's parasitics
$(STAMPS)/eco_vt.hash: $(LANES6_SPEF) FORCE
	@$(STAMP) $@ $(TOP_FINAL)/ckb_top.odb $(TOP_FINAL)/ckb_top_slow.spef $(TOP_FINAL)/ckb_top_fast.spef \
	  $(ECO_INPUTS) $(ROOT)/flow/lanes6/eco_vt.tcl --text '$(ECO_VT_ENV)'

$(LANES6_ECO)/01_vt.odb: $(STAMPS)/eco_vt.hash
	rm -rf $(LANES6_ECO) && mkdir -p $(LANES6_ECO)/reports
	@$(ECO_VT_ENV) IN_DB=$(TOP_FINAL)/ckb_top.odb SPEF_SLOW=$(TOP_FINAL)/ckb_top_slow.spef \
	  SPEF_FAST=$(TOP_FINAL)/ckb_top_fast.spef REPORT=$(LANES6_ECO)/reports/01_vt.txt \
	  CHANGES=$(LANES6_ECO)/01_vt.changes OUT_DB=$@.part OUT_DEF=$(LANES6_ECO)/01_vt.def \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_vt.tcl,$(LANES6_ECO)/01_vt.log)
	@cat $(LANES6_ECO)/reports/01_vt.txt
	mv $@.part $@

# 2 Piled-up repeater chains out of the late paths
$(STAMPS)/eco_chains.hash: $(LANES6_ECO)/01_vt.odb FORCE
	@$(STAMP) $@ $< $(TOP_FINAL)/ckb_top_slow.spef $(TOP_FINAL)/ckb_top_fast.spef $(ECO_INPUTS) \
	  $(ROOT)/flow/lanes6/eco_chains.tcl --text '$(ECO_CHAIN_ENV)'

$(LANES6_ECO)/02_chains.odb: $(STAMPS)/eco_chains.hash
	@$(ECO_CHAIN_ENV) IN_DB=$(LANES6_ECO)/01_vt.odb SPEF_SLOW=$(TOP_FINAL)/ckb_top_slow.spef \
	  SPEF_FAST=$(TOP_FINAL)/ckb_top_fast.spef REPORT=$(LANES6_ECO)/reports/02_chains.txt \
	  CHANGES=$(LANES6_ECO)/02_chains.changes OUT_DB=$@.part \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_chains.tcl,$(LANES6_ECO)/02_chains.log)
	@cat $(LANES6_ECO)/reports/02_chains.txt
	mv $@.part $@

# 2 Then a clock repeater on the divider's branch of the tree, where the
# trunk output that the tree gave it lies far off
$(STAMPS)/eco_divider.hash: $(LANES6_ECO)/02_chains.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ROOT)/flow/lanes6/eco_divider.tcl --text '$(ECO_DIVIDER_ENV)'

$(LANES6_ECO)/02_divider.odb: $(STAMPS)/eco_divider.hash
	@$(ECO_DIVIDER_ENV) IN_DB=$(LANES6_ECO)/02_chains.odb REPORT=$(LANES6_ECO)/reports/02_divider.txt \
	  CHANGES=$(LANES6_ECO)/02_divider.changes OUT_DB=$@.part \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_divider.tcl,$(LANES6_ECO)/02_divider.log)
	@cat $(LANES6_ECO)/reports/02_divider.txt
	mv $@.part $@

# 2 Last, larger buffers on the constant test-mode nets over their slew
# limit, on the routed top's parasitics
$(STAMPS)/eco_slew.hash: $(LANES6_ECO)/02_divider.odb FORCE
	@$(STAMP) $@ $< $(TOP_FINAL)/ckb_top_slow.spef $(TOP_FINAL)/ckb_top_fast.spef $(ECO_INPUTS) \
	  $(ROOT)/flow/lanes6/eco_slew.tcl --text '$(ECO_SLEW_ENV)'

$(LANES6_ECO)/02_slew.odb: $(STAMPS)/eco_slew.hash
	@$(ECO_SLEW_ENV) IN_DB=$(LANES6_ECO)/02_divider.odb SPEF_SLOW=$(TOP_FINAL)/ckb_top_slow.spef \
	  SPEF_FAST=$(TOP_FINAL)/ckb_top_fast.spef REPORT=$(LANES6_ECO)/reports/02_slew.txt \
	  CHANGES=$(LANES6_ECO)/02_slew.changes OUT_DB=$@.part \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_slew.tcl,$(LANES6_ECO)/02_slew.log)
	@cat $(LANES6_ECO)/reports/02_slew.txt
	cat $(LANES6_ECO)/02_chains.changes $(LANES6_ECO)/02_divider.changes $(LANES6_ECO)/02_slew.changes \
	  > $(LANES6_ECO)/02_route.changes
	mv $@.part $@

# 3 Incremental route and repair on the extracted routes
$(STAMPS)/eco_route.hash: $(LANES6_ECO)/02_slew.odb FORCE
	@$(STAMP) $@ $< $(LANES6_ECO)/02_route.changes $(ECO_INPUTS) $(ECO_RCX_SS) \
	  $(ROOT)/flow/eco/route.tcl $(ROOT)/tools/hooks/lanes6_eco_post_route.tcl --text '$(ECO_ROUTE_ENV)'

$(LANES6_ECO)/03_route.odb: $(STAMPS)/eco_route.hash
	@$(ECO_ROUTE_ENV) IN_DB=$(LANES6_ECO)/02_slew.odb PREVIOUS_CHANGES=$(LANES6_ECO)/02_route.changes \
	  DRC_REPORT=$(LANES6_ECO)/reports/03_route_drc.rpt OUT_DB=$@.part \
	  $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/flow/eco/route.tcl,$(LANES6_ECO)/03_route.log)
	@grep -h -E "^route:|RCX-091[01]" $(LANES6_ECO)/03_route.log
	mv $@.part $@

# 4 Threshold swap on the repaired top's parasitics
$(STAMPS)/eco_vt2.hash: $(LANES6_ECO)/03_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO_RCX_SS) $(ECO_RCX_FF) $(ROOT)/flow/eco/write_spef.tcl \
	  $(ROOT)/flow/lanes6/eco_vt.tcl --text '$(ECO_VT_ENV)'

$(LANES6_ECO)/04_vt.odb: $(STAMPS)/eco_vt2.hash
	@$(call eco_spef,slow,$(ECO_RCX_SS),$(LANES6_ECO)/03_route.odb,$(LANES6_ECO)/03_route)
	@$(call eco_spef,fast,$(ECO_RCX_FF),$(LANES6_ECO)/03_route.odb,$(LANES6_ECO)/03_route)
	@$(ECO_VT_ENV) IN_DB=$(LANES6_ECO)/03_route.odb SPEF_SLOW=$(LANES6_ECO)/03_route_slow.spef \
	  SPEF_FAST=$(LANES6_ECO)/03_route_fast.spef REPORT=$(LANES6_ECO)/reports/04_vt.txt \
	  CHANGES=$(LANES6_ECO)/04_vt.changes OUT_DB=$@.part IN_DEF=$(LANES6_ECO)/03_route.def \
	  OUT_DEF=$(LANES6_ECO)/04_vt.def \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_vt.tcl,$(LANES6_ECO)/04_vt.log)
	@cat $(LANES6_ECO)/reports/04_vt.txt
	rm -f $(LANES6_ECO)/03_route_slow.spef $(LANES6_ECO)/03_route_fast.spef
	mv $@.part $@

# 5 Repair on the extracted routes once more, then shift mode's hold. No
# net changed in stage 4, so the list of nets to route again is empty.
$(STAMPS)/eco_repair.hash: $(LANES6_ECO)/04_vt.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO_RCX_SS) $(ROOT)/flow/eco/route.tcl \
	  $(ROOT)/tools/hooks/lanes6_eco_post_route.tcl $(ROOT)/tools/hooks/lanes6_eco_shift_hold.tcl \
	  $(ROOT)/constraints/ckb_top_shift.sdc --text '$(ECO_ROUTE_ENV)'

$(LANES6_ECO)/05_repair.odb: $(STAMPS)/eco_repair.hash
	: > $(LANES6_ECO)/05_repair.changes
	@$(ECO_ROUTE_ENV) IN_DB=$(LANES6_ECO)/04_vt.odb PREVIOUS_CHANGES=$(LANES6_ECO)/05_repair.changes \
	  DRC_REPORT=$(LANES6_ECO)/reports/05_repair_drc.rpt OUT_DB=$@.part \
	  $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/flow/eco/route.tcl,$(LANES6_ECO)/05_repair.log)
	@$(ECO_LIBS_ENV) ROUTED_IN=$@.part ROUTED_OUT=$@.part SHIFT_SDC=$(ROOT)/constraints/ckb_top_shift.sdc \
	  HOLD_MARGIN=$(ECO_HOLD) RCX_RULES=$(ECO_RCX_SS) \
	  $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/tools/hooks/lanes6_eco_shift_hold.tcl,$(LANES6_ECO)/05_shift_hold.log)
	@grep -h -E "^route:|RCX-091[01]" $(LANES6_ECO)/05_repair.log $(LANES6_ECO)/05_shift_hold.log
	mv $@.part $@

# 6 Port paths against flat timing. The repaired top's netlist and
# parasitics of each corner are written (eco_port_views.tcl), flat timing
# lists the port paths under the targets in each mode at both corners, one
# session each (eco_flat_ports.tcl), and the top session calibrates and
# repairs those ports (eco_ports.tcl).
PORT_DIR      := $(LANES6_ECO)/ports
PORT_SESSIONS := func_slow func_fast shift_slow shift_fast
PORT_LISTS    := $(foreach session,$(PORT_SESSIONS),$(PORT_DIR)/$(session).txt)
PORT_TARGETS  := PORT_HOLD_TARGET=3 PORT_SETUP_TARGET=5
PORT_LANE     := $(BUILD_ROOT)/clear/lane/final
PORT_ENV      = $(ECO_LIBS_ENV) DONT_USE="$(strip $(ECO_DONT_USE))" RCX_RULES=$(ECO_RCX_SS) \
  PORT_REPAIR_TCL=$(ROOT)/tools/hooks/lanes6_eco_port_repair.tcl REPAIR_ROUNDS=4 $(PORT_TARGETS)
port_libs     = $(ECO_$(1)_LIBS) $(KIT_MACRO_LIBS)
# mode, corner (slow or fast), library corner (SLOW or FAST)
port_flat = FLAT_TOP=ckb_top FLAT_NETLISTS="$(PORT_LANE)/ckb_lane.v $(PORT_DIR)/ckb_top.v" \
  FLAT_SPEF=$(PORT_DIR)/ckb_top_$(2).spef FLAT_BLOCK_SPEFS="ckb_lane $(PORT_LANE)/ckb_lane_$(2).spef" \
  FLAT_LIBS="$(call port_libs,$(3))" FLAT_SDC=$(ROOT)/constraints/ckb_top_$(1).sdc FLAT_MODE=$(1) \
  FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(PORT_DIR)/$(1)_$(2) PORTS_OUT=$(PORT_DIR)/$(1)_$(2).txt.part \
  $(PORT_TARGETS) PORT_TARGET=10 $(LAYPNR) -no_init -no_splash -threads 2 -exit \
  $(ROOT)/flow/lanes6/eco_flat_ports.tcl > $(PORT_DIR)/$(1)_$(2).log 2>&1 && \
  mv $(PORT_DIR)/$(1)_$(2).txt.part $(PORT_DIR)/$(1)_$(2).txt
PORT_SCRIPTS  := $(addprefix $(ROOT)/flow/lanes6/,eco_port_views.tcl eco_flat_ports.tcl eco_port_budgets.tcl \
  eco_ports.tcl) $(ROOT)/scripts/flat_load.tcl $(ROOT)/tools/hooks/lanes6_eco_port_repair.tcl

# The flat sessions read the 1.0 GHz lane's parasitics of each corner,
# which its own rules extract from the routed lane.
.PHONY: lanes6-lane-spef
lanes6-lane-spef:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear_top.mk clear-lane-spef

$(STAMPS)/eco_ports.hash: $(LANES6_ECO)/05_repair.odb lanes6-lane-spef FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO_RCX_SS) $(ECO_RCX_FF) $(PORT_SCRIPTS) \
	  $(call port_libs,SLOW) $(call port_libs,FAST) $(ROOT)/constraints/ckb_top_shift.sdc \
	  $(PORT_LANE)/ckb_lane.v $(PORT_LANE)/ckb_lane_slow.spef $(PORT_LANE)/ckb_lane_fast.spef \
	  --text '$(PORT_ENV)'

$(LANES6_ECO)/06_ports.odb: $(STAMPS)/eco_ports.hash
	rm -rf $(PORT_DIR) && mkdir -p $(PORT_DIR)
	@CORNER_LIBS="$(ECO_SLOW)" ROUTED_DB=$(LANES6_ECO)/05_repair.odb NETLIST=$(PORT_DIR)/ckb_top.v \
	  CORNER_RULES="slow $(ECO_RCX_SS) fast $(ECO_RCX_FF)" SPEF_PREFIX=$(PORT_DIR)/ckb_top \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_port_views.tcl,$(PORT_DIR)/views.log)
	@{ $(call port_flat,func,slow,SLOW) & $(call port_flat,func,fast,FAST) & \
	   $(call port_flat,shift,slow,SLOW) & $(call port_flat,shift,fast,FAST) & wait; }
	@for session in $(PORT_SESSIONS); do tail -n 1 $(PORT_DIR)/$$session.log; \
	  [ -f $(PORT_DIR)/$$session.txt ] || { echo "FAIL flat ports $$session, see $(PORT_DIR)/$$session.log"; exit 1; }; done
	@$(PORT_ENV) IN_DB=$(LANES6_ECO)/05_repair.odb PORT_LISTS="$(PORT_LISTS)" \
	  PORT_REPORT=$(LANES6_ECO)/reports/06_ports.txt SESSION_SPEF=$(PORT_DIR)/session.spef DRC_REPORT=$(LANES6_ECO)/reports/06_ports_drc.rpt \
	  OUT_DB=$@.part $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/flow/lanes6/eco_ports.tcl,$(LANES6_ECO)/06_ports.log)
	@grep -E "^[0-9]+ (ports|listed)" $(LANES6_ECO)/reports/06_ports.txt
	@grep -h -E "^route:|RCX-091[01]" $(LANES6_ECO)/06_ports.log
	rm -f $(PORT_DIR)/ckb_top_slow.spef $(PORT_DIR)/ckb_top_fast.spef
	mv $@.part $@

# 6 Then the repeaters of paths that sign-off's view reads short of
# STRAIGHT_SLACK back on their line, and the touched nets routed again
$(STAMPS)/eco_straighten.hash: $(LANES6_ECO)/06_ports.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO_RCX_SS) $(ROOT)/flow/lanes6/eco_straighten.tcl $(ROOT)/flow/eco/route.tcl \
	  --text '$(ECO_STRAIGHT_ENV) $(ECO_REROUTE_ENV)'

$(LANES6_ECO)/06_straight.odb: $(STAMPS)/eco_straighten.hash
	@$(ECO_STRAIGHT_ENV) IN_DB=$(LANES6_ECO)/06_ports.odb SESSION_SPEF=$(LANES6_ECO)/06_straight.spef \
	  REPORT=$(LANES6_ECO)/reports/06_straight.txt CHANGES=$(LANES6_ECO)/06_straight.changes \
	  OUT_DB=$(LANES6_ECO)/06_moved.odb \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/eco_straighten.tcl,$(LANES6_ECO)/06_straight.log)
	@cat $(LANES6_ECO)/reports/06_straight.txt
	@$(ECO_REROUTE_ENV) IN_DB=$(LANES6_ECO)/06_moved.odb PREVIOUS_CHANGES=$(LANES6_ECO)/06_straight.changes \
	  DRC_REPORT=$(LANES6_ECO)/reports/06_straight_drc.rpt OUT_DB=$@.part \
	  $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/flow/eco/route.tcl,$(LANES6_ECO)/06_reroute.log)
	@grep -h "^route:" $(LANES6_ECO)/06_reroute.log
	rm -f $(LANES6_ECO)/06_moved.odb
	mv $@.part $@

# 7 The reset inputs' hold in shift mode, with RESET_HOLD_MARGIN ps more than
# the top's reference gives (flow/lanes6/eco_reset_hold.tcl): flat timing
# read axi_aresetn's at -10.0 ps at FF where this stage's session read
# +15.8 ps (run L6-25), 25.8 ps apart, and the port stage has no
# function-mode path to calibrate on; the margin is that offset and the
# ECO's hold margin of 3 ps, rounded up
RESET_ENV     = $(ECO_LIBS_ENV) DONT_USE="$(strip $(ECO_DONT_USE))" RCX_RULES=$(ECO_RCX_SS) \
  SHIFT_SDC=$(ROOT)/constraints/ckb_top_shift.sdc RESET_PORTS="rst_n axi_aresetn" RESET_HOLD_MARGIN=30 \
  PORT_REPAIR_TCL=$(ROOT)/tools/hooks/lanes6_eco_port_repair.tcl REPAIR_ROUNDS=4

$(STAMPS)/eco_reset.hash: $(LANES6_ECO)/06_straight.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO_RCX_SS) $(ROOT)/constraints/ckb_top_shift.sdc \
	  $(ROOT)/flow/lanes6/eco_reset_hold.tcl $(ROOT)/tools/hooks/lanes6_eco_port_repair.tcl --text '$(RESET_ENV)'

$(LANES6_ECO)/07_reset.odb: $(STAMPS)/eco_reset.hash
	@$(RESET_ENV) IN_DB=$(LANES6_ECO)/06_straight.odb SESSION_SPEF=$(LANES6_ECO)/07_reset.spef \
	  REPORT=$(LANES6_ECO)/reports/07_reset.txt DRC_REPORT=$(LANES6_ECO)/reports/07_reset_drc.rpt \
	  OUT_DB=$@.part $(call ECO_RUN,$(ROUTE_THREADS),$(ROOT)/flow/lanes6/eco_reset_hold.tcl,$(LANES6_ECO)/07_reset.log)
	@cat $(LANES6_ECO)/reports/07_reset.txt
	@grep -h "^route:" $(LANES6_ECO)/07_reset.log
	mv $@.part $@

# Fill, the flow's final report and GDS merge, and each corner's parasitics
$(STAMPS)/eco_final.hash: $(LANES6_ECO)/07_reset.odb FORCE
	@$(STAMP) $@ $< $(TOP_FINAL)/ckb_top.sdc $(CLEAR_LANE_GDS) $(LANES6_CONFIG) $(ECO_SLOW) $(ECO_SDC) \
	  $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) $(ROOT)/flow/eco/fill.tcl $(ROOT)/flow/eco/write_spef.tcl \
	  --text '$(LANES6_ECO_TOP) $(ECO_FILL)'

$(ECO_FINAL)/ckb_top.def: $(STAMPS)/eco_final.hash
	rm -rf $(ECO_WORK) $(ECO_FINAL) && mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	@$(ECO_LIBS_ENV) CORNER_LIBS="$(ECO_SLOW)" IN_DB=$(LANES6_ECO)/07_reset.odb FILL_CELLS="$(ECO_FILL)" \
	  OUT_DB=$(LANES6_ECO)/08_fill.odb FILL_DB=$(ECO_RESULTS)/6_1_fill.odb FILL_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/eco/fill.tcl,$(LANES6_ECO)/08_fill.log)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-eco-report $(LANES6_ECO_TOP) ECO_WORK=$(ECO_WORK) \
	  > $(LANES6_ECO)/final.log 2>&1 || { tail -n 5 $(LANES6_ECO)/final.log; exit 1; }
	for kind in odb v spef sdc gds; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/ckb_top.$$kind; done
	@$(call eco_spef,slow,$(ECO_RCX_SS),$(ECO_FINAL)/ckb_top.odb,$(ECO_FINAL)/ckb_top)
	@$(call eco_spef,typical,$(ECO_RCX_TT),$(ECO_FINAL)/ckb_top.odb,$(ECO_FINAL)/ckb_top)
	@$(call eco_spef,fast,$(ECO_RCX_FF),$(ECO_FINAL)/ckb_top.odb,$(ECO_FINAL)/ckb_top)
	cp $(ECO_RESULTS)/6_final.def $@

# Each swap must change thresholds alone: same instances and places, each
# changed cell its threshold twin, and pins and wires equal line for line
# with the database before it.
lanes6-eco-check: $(ECO_FINAL)/ckb_top.def
	@$(PYTHON) $(ROOT)/scripts/vt_swap_check.py --base $(TOP_FINAL)/ckb_top.def --eco $(LANES6_ECO)/01_vt.def
	@$(PYTHON) $(ROOT)/scripts/vt_swap_check.py --base $(LANES6_ECO)/03_route.def --eco $(LANES6_ECO)/04_vt.def

# Picture of the routed top after its closing ECO, drawn as the routed top's
# (flow/top/save_image.tcl), in build/lanes6/eco
ECO_PICTURE := $(LANES6_ECO)/ckb_top_routed.png

.PHONY: lanes6-eco-image
lanes6-eco-image: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL)/ckb_top.def $(ROOT)/flow/top/save_image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(CLEAR_LANE_VIEWS)/ckb_lane.lef" \
	  PLACED_DEF=$(ECO_FINAL)/ckb_top.def PICTURE=$(LANES6_ECO)/ckb_top_routed_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/save_image.tcl \
	  > $(LANES6_ECO)/image.log 2>&1 || { tail -n 5 $(LANES6_ECO)/image.log; exit 1; }
	convert $(LANES6_ECO)/ckb_top_routed_full.png -resize 1000x $@

# ------------------------------------------------------------------------------
# Setup misses of the closing ECO's fifth stage, layer by layer
# ------------------------------------------------------------------------------
# A report on build/lanes6/eco/05_repair.odb (flow/lanes6/launch_layers.tcl):
# the families of start registers that launch the worst path to each end
# that misses setup at SS, with the slack into each family, taken out of
# timing layer by layer. It reads the stage's own extraction with the kit
# update's SS rules and writes build/lanes6/eco/reports/launch_layers.txt.
LAYERS_REPORT := $(LANES6_ECO)/reports/launch_layers.txt

.PHONY: lanes6-launch-layers
.SECONDARY: $(STAMPS)/launch_layers.hash

lanes6-launch-layers: $(LAYERS_REPORT)

$(STAMPS)/launch_layers.hash: $(LANES6_ECO)/05_repair.odb FORCE
	@$(STAMP) $@ $< $(ECO_SLOW) $(ECO_SDC) $(ECO_RCX_SS) $(ROOT)/flow/eco/write_spef.tcl \
	  $(ROOT)/flow/lanes6/launch_layers.tcl

$(LAYERS_REPORT): $(STAMPS)/launch_layers.hash
	@mkdir -p $(@D) $(LANES6_ECO)/layers
	@$(call eco_spef,slow,$(ECO_RCX_SS),$(LANES6_ECO)/05_repair.odb,$(LANES6_ECO)/layers/05_repair)
	@CORNER_LIBS="$(ECO_SLOW)" IN_DB=$(LANES6_ECO)/05_repair.odb SDC=$(ECO_SDC) \
	  SPEF=$(LANES6_ECO)/layers/05_repair_slow.spef LAYERS=8 REPORT=$@.part \
	  $(call ECO_RUN,$(THREADS),$(ROOT)/flow/lanes6/launch_layers.tcl,$(LANES6_ECO)/layers/launch_layers.log)
	rm -f $(LANES6_ECO)/layers/05_repair_slow.spef
	mv $@.part $@
	@cat $@
