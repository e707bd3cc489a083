# ==============================================================================
# handoff.mk   Hand-off views of both levels for integration
# ==============================================================================
# make -f tools/handoff.mk handoff, with any source folder given on the
# command line, such as LANE_FINAL=build/lane/final for the base build.
# A speed grade gives its working constraints (WORKING_LEVEL_MODE) and
# VIEW_CONSTRAINTS=plain, which writes both levels' Liberty views from the
# plain constraints.
# handoff-sdc-check reads the hand-off's constraints back from HANDOFF_DIR,
# and handoff-sdc-check-bad shows it failing on the bad cases.

LEVEL := handoff
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ------------------------------------------------------------------------------
# Sources and destination
# ------------------------------------------------------------------------------
LANE_FINAL   ?= $(BUILD_ROOT)/eco/lane/final
LANE_VIEWS   ?= $(BUILD_ROOT)/eco/lane/views
TOP_FINAL    ?= $(BUILD_ROOT)/eco/top/final
TOP_VIEWS    ?= $(BUILD_ROOT)/eco/top/views
HANDOFF_DIR  ?= $(BUILD)

# The ECO's cell libraries are the updated kit's, and its parasitics come one
# file a corner (NAME_slow.spef and so on). The base build used the installed
# kit and one file for every corner, which CELL_LIB_DIR=$(LIB_DIR) and
# CORNER_SPEF=no select.
CELL_LIB_DIR ?= $(BUILD_ROOT)/eco/platform/lib
CORNER_SPEF  ?= yes

CORNERS      := slow typical fast
kit_corner    = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
spef          = $(if $(filter yes,$(CORNER_SPEF)),$(2)_$(1).spef,$(2).spef)
all_spef      = $(sort $(foreach corner,$(CORNERS),$(call spef,$(corner),$(1))))

# The constraints handed off are plain SDC written from the routed
# databases (SDC_DIR) and named by level and mode alone, whichever working
# constraints they come from.
SDC_DIR      ?= $(BUILD_ROOT)/handoff_sdc
MODES        := func shift
LANE_SDCS    := $(foreach mode,$(MODES),$(SDC_DIR)/ckb_lane_$(mode).sdc)
TOP_SDCS     := $(foreach mode,$(MODES),$(SDC_DIR)/ckb_top_$(mode).sdc)
WORKING_lane_func  ?= $(ROOT)/constraints/ckb_lane_func.sdc
WORKING_lane_shift ?= $(ROOT)/constraints/ckb_lane_shift.sdc
WORKING_top_func   ?= $(ROOT)/constraints/ckb_top_func.sdc
WORKING_top_shift  ?= $(ROOT)/constraints/ckb_top_shift.sdc
WORKING_SDCS := $(foreach level,lane top,$(foreach mode,$(MODES),$(WORKING_$(level)_$(mode))))
FRAGMENT     := $(ROOT)/constraints/ckb_top_integration.sdc

# The top's Liberty views are written from its working constraints and the
# lane's are taken from LANE_VIEWS. VIEW_CONSTRAINTS=plain writes those of
# both levels from the plain constraints instead, the lane's into LANE_LIBS.
VIEW_CONSTRAINTS ?= working
LANE_LIBS    ?= $(LANE_VIEWS)
LANE_LIB_FILES := $(foreach corner,$(CORNERS),$(LANE_LIBS)/ckb_lane_$(corner).lib)
ifeq ($(VIEW_CONSTRAINTS),plain)
$(if $(filter $(abspath $(LANE_VIEWS)),$(abspath $(LANE_LIBS))),$(error LANE_LIBS must not be LANE_VIEWS with plain views))
LANE_WRITTEN := $(LANE_LIB_FILES)
else ifneq ($(VIEW_CONSTRAINTS),working)
$(error VIEW_CONSTRAINTS is working or plain, not $(VIEW_CONSTRAINTS))
endif

LANE_SOURCES := $(addprefix $(LANE_FINAL)/ckb_lane.,gds v odb) $(call all_spef,$(LANE_FINAL)/ckb_lane) \
                $(LANE_VIEWS)/ckb_lane.lef \
                $(filter-out $(LANE_WRITTEN),$(LANE_LIB_FILES))
LANE_FILES   := $(filter-out %.odb,$(LANE_SOURCES) $(LANE_WRITTEN)) $(LANE_SDCS)
TOP_SOURCES  := $(addprefix $(TOP_FINAL)/ckb_top.,gds v odb) $(call all_spef,$(TOP_FINAL)/ckb_top)
TOP_VIEW_FILES := $(TOP_VIEWS)/ckb_top.lef \
                $(foreach corner,$(CORNERS),$(TOP_VIEWS)/ckb_top_$(corner).lib)
TOP_FILES    := $(filter-out %.odb,$(TOP_SOURCES)) $(TOP_VIEW_FILES) $(TOP_SDCS) $(FRAGMENT)

.PHONY: handoff handoff-sources handoff-views handoff-sdc handoff-sdc-compare handoff-sdc-check \
        handoff-sdc-check-bad

# A missing or empty source is named, and it stops the hand-off before any
# view is written.
handoff-sources:
	@missing=0; for file in $(LANE_SOURCES) $(TOP_SOURCES) $(CELL_LIBS) $(MACRO_LIBS) \
	    $(WORKING_SDCS) $(FRAGMENT); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; done; \
	  [ $$missing -eq 0 ] || exit 1; \
	  echo "handoff: every source found"

# ------------------------------------------------------------------------------
# Views of the routed top: abstract LEF and a Liberty view for each corner
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, with its cell libraries and
# the lane's view of the same corner, as the lane's views are.
VIEW_SDC_working = $(WORKING_$(1)_func)
VIEW_SDC_plain   = $(SDC_DIR)/ckb_$(1)_func.sdc
TOP_SDC      := $(call VIEW_SDC_$(VIEW_CONSTRAINTS),top)
cell_libs     = $(foreach vt,LVT SLVT, \
                  $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS    := $(foreach corner,$(CORNERS),$(call cell_libs,$(call kit_corner,$(corner))))
top_view      = CORNER_LIBS="$(call cell_libs,$(call kit_corner,$(1))) $(LANE_LIBS)/ckb_lane_$(1).lib" \
                ROUTED_DB=$(TOP_FINAL)/ckb_top.odb SPEF=$(call spef,$(1),$(TOP_FINAL)/ckb_top) \
                SDC=$(TOP_VIEWS)/ckb_top_views.sdc LIBRARY_NAME=ckb_top_$(1) \
                VIEW_LIB=$(TOP_VIEWS)/ckb_top_$(1).lib $(2) \
                $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(TOP_VIEWS)/views_$(1).log 2>&1

handoff-views: $(LANE_WRITTEN) $(TOP_VIEW_FILES)

$(TOP_VIEWS)/views.hash: FORCE | handoff-sources
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_SDC) $(CELL_LIBS) \
	  $(LANE_LIB_FILES) \
	  $(ROOT)/flow/common/write_block_views.tcl

# The views are written without set_driving_cell, which the model would
# count into every arc.
$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/views.hash
	rm -f $(TOP_VIEW_FILES) $(TOP_VIEWS)/views_*.log
	grep -v "^set_driving_cell" $(TOP_SDC) > $(TOP_VIEWS)/ckb_top_views.sdc
	@$(call top_view,slow,ABSTRACT_LEF=$(TOP_VIEWS)/ckb_top.lef) && $(call top_view,typical) && \
	  $(call top_view,fast) || { tail -n 3 $(TOP_VIEWS)/views_*.log; exit 1; }
	@for view in $(TOP_VIEW_FILES); do \
	  [ -s $$view ] || { echo "handoff: $$view was not written"; exit 1; }; done

# ------------------------------------------------------------------------------
# Liberty views of the routed lane from its plain constraints
# ------------------------------------------------------------------------------
# Written only with VIEW_CONSTRAINTS=plain, one corner a session with the
# parasitics of that corner, as the top's are. The abstract stays the one in
# LANE_VIEWS, which the top was built with.
lane_view     = CORNER_LIBS="$(call cell_libs,$(call kit_corner,$(1))) $(MACRO_LIBS)" \
                ROUTED_DB=$(LANE_FINAL)/ckb_lane.odb SPEF=$(call spef,$(1),$(LANE_FINAL)/ckb_lane) \
                SDC=$(LANE_LIBS)/ckb_lane_views.sdc LIBRARY_NAME=ckb_lane_$(1) \
                VIEW_LIB=$(LANE_LIBS)/ckb_lane_$(1).lib \
                $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(LANE_LIBS)/views_$(1).log 2>&1

ifeq ($(VIEW_CONSTRAINTS),plain)
$(LANE_LIBS)/views.hash: $(SDC_DIR)/ckb_lane_func.sdc FORCE | handoff-sources
	@$(STAMP) $@ $(LANE_FINAL)/ckb_lane.odb $(call all_spef,$(LANE_FINAL)/ckb_lane) $< \
	  $(CELL_LIBS) $(MACRO_LIBS) $(ROOT)/flow/common/write_block_views.tcl

$(LANE_WRITTEN) &: $(LANE_LIBS)/views.hash
	rm -f $(LANE_WRITTEN) $(LANE_LIBS)/views_*.log
	grep -v "^set_driving_cell" $(SDC_DIR)/ckb_lane_func.sdc > $(LANE_LIBS)/ckb_lane_views.sdc
	@$(call lane_view,slow) && $(call lane_view,typical) && $(call lane_view,fast) || \
	  { tail -n 3 $(LANE_LIBS)/views_*.log; exit 1; }
	@for view in $(LANE_WRITTEN); do \
	  [ -s $$view ] || { echo "handoff: $$view was not written"; exit 1; }; done

# The top's plain constraints are written with the lane's slow view, and
# its views with the lane's view of each corner.
$(TOP_VIEWS)/views.hash: $(TOP_SDC) $(LANE_WRITTEN)
$(patsubst $(SDC_DIR)/%.sdc,$(SDC_DIR)/stamps/%.hash,$(TOP_SDCS)): $(LANE_WRITTEN)
endif

# ------------------------------------------------------------------------------
# Plain constraints of each level and mode
# ------------------------------------------------------------------------------
# Written at the slow corner from the routed database, its parasitics and
# the working constraints with the tree built, so each port delay names the
# register clock pin that sign-off's helper picks at that corner. Shift mode
# holds every clock gate open by case analysis, so its reference pins move to
# flip-flops on ungated branches, which every timer clocks.
UNGATED_REFERENCE_shift := yes
sdc_level     = $(word 2,$(subst _, ,$*))
sdc_mode      = $(word 3,$(subst _, ,$*))
SDC_FINAL_lane := $(LANE_FINAL)
SDC_FINAL_top  := $(TOP_FINAL)
SDC_LIBS_lane  = $(call cell_libs,SS) $(MACRO_LIBS)
SDC_LIBS_top   = $(call cell_libs,SS) $(LANE_LIBS)/ckb_lane_slow.lib
sdc_db         = $(SDC_FINAL_$(sdc_level))/ckb_$(sdc_level).odb
sdc_spef       = $(call spef,slow,$(SDC_FINAL_$(sdc_level))/ckb_$(sdc_level))

handoff-sdc: $(LANE_SDCS) $(TOP_SDCS)

.SECONDARY: $(patsubst $(SDC_DIR)/%.sdc,$(SDC_DIR)/stamps/%.hash,$(LANE_SDCS) $(TOP_SDCS))

$(SDC_DIR)/stamps/%.hash: FORCE | handoff-sources
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SDC_LIBS_$(sdc_level)) $(sdc_db) $(sdc_spef) $(WORKING_$(sdc_level)_$(sdc_mode)) \
	  $(ROOT)/flow/handoff/write_sdc.tcl --text '$(UNGATED_REFERENCE_$(sdc_mode))'

$(SDC_DIR)/%.sdc: $(SDC_DIR)/stamps/%.hash
	@CORNER_LIBS="$(SDC_LIBS_$(sdc_level))" ROUTED_DB=$(sdc_db) SPEF=$(sdc_spef) \
	  SDC=$(WORKING_$(sdc_level)_$(sdc_mode)) BLOCK=ckb_$(sdc_level) MODE=$(sdc_mode) OUT_SDC=$@ \
	  UNGATED_REFERENCE=$(UNGATED_REFERENCE_$(sdc_mode)) \
	  $(PNR_CMD) $(ROOT)/flow/handoff/write_sdc.tcl > $(SDC_DIR)/$*.log 2>&1 || \
	  { tail -n 5 $(SDC_DIR)/$*.log; exit 1; }
	@echo "$*: $$(grep '^working constraints' $(SDC_DIR)/$*.log)"
	@grep "^reference pin" $(SDC_DIR)/$*.log || true

# A report, not a check: the working and the plain constraints of each level
# and mode, each read in a session of its own on the routed database at the
# slow and fast corners, and the largest difference in any slack figure at
# each corner. The plain file names the slow corner's reference pin, so only
# the port paths at the fast corner can move.
COMPARE_DIR  ?= $(SDC_DIR)/compare
COMPARES     := $(foreach level,lane top,$(foreach mode,$(MODES),$(foreach corner,slow fast, \
                  $(foreach kind,working plain,$(COMPARE_DIR)/ckb_$(level)_$(mode)_$(corner)_$(kind).log))))
COMPARE_LIBS_lane = $(MACRO_LIBS)
COMPARE_LIBS_top  = $(LANE_LIBS)/ckb_lane_$(1).lib
COMPARE_SDC_working = $(WORKING_$(patsubst ckb_%,%,$(1)))
COMPARE_SDC_plain   = $(SDC_DIR)/$(1).sdc
compare_kind = $(word 5,$(subst _, ,$*))
compare_corner = $(word 4,$(subst _, ,$*))

$(COMPARE_DIR)/%.log: $(LANE_SDCS) $(TOP_SDCS) FORCE
	@mkdir -p $(@D)
	@CORNER_LIBS="$(call cell_libs,$(call kit_corner,$(compare_corner))) \
	    $(call COMPARE_LIBS_$(sdc_level),$(compare_corner))" \
	  ROUTED_DB=$(sdc_db) SPEF=$(call spef,$(compare_corner),$(SDC_FINAL_$(sdc_level))/ckb_$(sdc_level)) \
	  SDC=$(call COMPARE_SDC_$(compare_kind),ckb_$(sdc_level)_$(sdc_mode)) WORKING=$(compare_kind) LABEL=$* \
	  $(PNR_CMD) $(ROOT)/flow/handoff/report_slack.tcl > $@.part 2>&1 || { tail -n 5 $@.part; exit 1; }
	@mv $@.part $@

handoff-sdc-compare: $(COMPARES)
	@grep -h "^slack" $(COMPARES) | tee $(COMPARE_DIR)/slack.txt
	@awk '{ key = $$2; sub(/_(working|plain)$$/, "", key); corner = key; sub(/.*_/, "", corner); \
	       if (!(corner in largest)) { largest[corner] = 0; where[corner] = "every figure equal" } \
	       for (i = 4; i <= NF; i += 2) { if ((key, i) in seen) { \
	           difference = $$i - seen[key, i]; if (difference < 0) difference = -difference; \
	           if (difference > largest[corner]) { largest[corner] = difference; where[corner] = key " " $$(i - 1) } } \
	         else seen[key, i] = $$i } } \
	     END { for (corner in largest) printf "largest difference at %s: %.2f ps (%s)\n", corner, largest[corner], where[corner] }' \
	  $(COMPARE_DIR)/slack.txt | sort | tee $(COMPARE_DIR)/difference.txt

# ------------------------------------------------------------------------------
# Read-back of the hand-off constraints
# ------------------------------------------------------------------------------
# A fresh timer session for each level, mode and corner, with only the
# hand-off folder's netlist, parasitics and views and the installed kit's
# cell libraries. Setup counts at the slow corner and hold at the fast one.
STA          := sta
CHECK_DIR    ?= $(BUILD_ROOT)/handoff_check
CHECK_CORNERS ?= slow fast
CHECKS       := $(foreach level,lane top,$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS), \
                  $(CHECK_DIR)/ckb_$(level)_$(mode)_$(corner).txt)))
kit_libs      = $(subst $(CELL_LIB_DIR)/,$(LIB_DIR)/,$(call cell_libs,$(1)))
check_level   = $(word 2,$(subst _, ,$(1)))
check_mode    = $(word 3,$(subst _, ,$(1)))
check_corner  = $(word 4,$(subst _, ,$(1)))
CHECK_LIBS_lane = $(MACRO_LIBS)
CHECK_LIBS_top  = $(HANDOFF_DIR)/lane/ckb_lane_$(1).lib
FRAGMENT_top_func = $(HANDOFF_DIR)/top/$(notdir $(FRAGMENT))

# In shift mode the timer drops the rising clock arc of every clock gate
# whose test enable is held at 1, so the check releases test_mode once the
# figures are taken and requires every endpoint to be constrained then.
RELEASE_CASE_shift := test_mode

# Runs the check of $(1) (ckb_LEVEL_MODE_CORNER) on the constraints $(2)
# into the report $(3).
sdc_check = CHECK_LIBS="$(call kit_libs,$(call kit_corner,$(call check_corner,$(1)))) \
    $(call CHECK_LIBS_$(call check_level,$(1)),$(call check_corner,$(1)))" \
  NETLIST=$(HANDOFF_DIR)/$(call check_level,$(1))/ckb_$(call check_level,$(1)).v \
  SPEF=$(HANDOFF_DIR)/$(call check_level,$(1))/$(call spef,$(call check_corner,$(1)),ckb_$(call check_level,$(1))) \
  DESIGN=ckb_$(call check_level,$(1)) SDC=$(2) CORNER=$(call check_corner,$(1)) REPORT=$(3) \
  $(if $(FRAGMENT_$(call check_level,$(1))_$(call check_mode,$(1))),FRAGMENT=$(FRAGMENT_$(call check_level,$(1))_$(call check_mode,$(1)))) \
  $(if $(RELEASE_CASE_$(call check_mode,$(1))),RELEASE_CASE=$(RELEASE_CASE_$(call check_mode,$(1)))) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/handoff/check_sdc.tcl

$(CHECK_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR)/$(call check_level,$*)/ckb_$(call check_level,$*)_$(call check_mode,$*).sdc; do \
	  [ -s $$file ] || { echo "FAIL $*: no $$file, make handoff first"; exit 1; }; done
	@$(call sdc_check,$*,$(HANDOFF_DIR)/$(call check_level,$*)/ckb_$(call check_level,$*)_$(call check_mode,$*).sdc,$@) \
	  > $(CHECK_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $@ | sed "s/^/$* /"; \
	  [ $$status -eq 0 ] || { echo "FAIL $*: the read-back ended with exit $$status"; exit 1; }

handoff-sdc-check: $(CHECKS)
	@printf "%-24s %12s %12s %16s\n" "level mode corner" "setup wns" "hold wns" "untimed as read"
	@for check in $(CHECKS); do \
	  awk -v name=$$(basename $$check .txt) '/^setup wns/ { setup = $$3 } \
	    /^hold  wns/ { hold = $$3 } /^untimed as read/ { untimed = $$4 } \
	    END { printf "%-24s %9s ps %9s ps %16d\n", name, setup, hold, untimed }' $$check; done
	@echo "handoff-sdc-check: PASS, $(words $(CHECKS)) sessions"

# Each bad case is one of the lane's SDCs changed by a sed script, and the
# check must fail it with the named kind of failure: $(1) names the script,
# $(2) the mode and $(3) the kind.
BAD_DIR      := $(CHECK_DIR)/bad
bad_case = sed -f $(ROOT)/tests/cases/ckb_lane_bad_handoff_$(1).sed $(HANDOFF_DIR)/lane/ckb_lane_$(2).sdc \
    > $(BAD_DIR)/$(1)_$(2).sdc || exit 1; \
  ! cmp -s $(HANDOFF_DIR)/lane/ckb_lane_$(2).sdc $(BAD_DIR)/$(1)_$(2).sdc || \
    { echo "ckb_lane_bad_handoff_$(1).sed changed nothing"; exit 1; }; \
  if ( $(call sdc_check,ckb_lane_$(2)_slow,$(BAD_DIR)/$(1)_$(2).sdc,$(BAD_DIR)/$(1)_$(2).txt) ) \
      > $(BAD_DIR)/$(1)_$(2).log 2>&1; then \
    echo "the read-back passed the bad case $(1) in $(2) mode"; exit 1; fi; \
  grep -m 1 "^FAIL $(3)" $(BAD_DIR)/$(1)_$(2).txt || \
    { echo "the bad case $(1) in $(2) mode did not fail as $(3)"; exit 1; }

handoff-sdc-check-bad:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	@$(call bad_case,source,func,plain)
	@$(call bad_case,port,func,read)
	@$(call bad_case,unconstrained,func,unconstrained)
	@$(call bad_case,unconstrained,shift,unconstrained)
	@echo "the read-back fails every bad case as it must"

# ------------------------------------------------------------------------------
# Hand-off folder: both levels' files and their list with the commit
# ------------------------------------------------------------------------------
# The folder is filled beside its place and moved there at the end, so a
# failed run leaves the last complete hand-off in place.
handoff: handoff-sources $(LANE_WRITTEN) $(TOP_VIEW_FILES) $(LANE_SDCS) $(TOP_SDCS)
	rm -rf $(HANDOFF_DIR).part && mkdir -p $(HANDOFF_DIR).part/lane $(HANDOFF_DIR).part/top
	cp $(LANE_FILES) $(HANDOFF_DIR).part/lane/
	cp $(TOP_FILES) $(HANDOFF_DIR).part/top/
	@commit=$$(git -C $(ROOT) rev-parse HEAD) || exit 1; \
	  state=clean; [ -z "$$(git -C $(ROOT) status --porcelain)" ] || state=dirty; \
	  cd $(HANDOFF_DIR).part && { \
	    echo "commit $$commit $$state"; \
	    find lane top -type f | sort | while read -r file; do \
	      printf "%-26s %12d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	    done; } > manifest.txt
	@[ $$(grep -c -v "^commit" $(HANDOFF_DIR).part/manifest.txt) -eq \
	    $$(echo $(LANE_FILES) $(TOP_FILES) | wc -w) ] || \
	  { echo "handoff: the manifest does not list every file"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	@head -1 $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 1)) files in $(HANDOFF_DIR)"
