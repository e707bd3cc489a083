# ==============================================================================
# handoff.mk   Hand-off views of both levels for integration
# ==============================================================================
# make -f tools/handoff.mk handoff, with any source folder given on the
# command line, such as LANE_FINAL=build/lane/final for the base build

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

LANE_FILES   := $(addprefix $(LANE_FINAL)/ckb_lane.,gds v) $(call all_spef,$(LANE_FINAL)/ckb_lane) \
                $(LANE_VIEWS)/ckb_lane.lef \
                $(foreach corner,$(CORNERS),$(LANE_VIEWS)/ckb_lane_$(corner).lib) \
                $(ROOT)/constraints/ckb_lane_func.sdc $(ROOT)/constraints/ckb_lane_shift.sdc
TOP_SOURCES  := $(addprefix $(TOP_FINAL)/ckb_top.,gds v odb) $(call all_spef,$(TOP_FINAL)/ckb_top)
TOP_VIEW_FILES := $(TOP_VIEWS)/ckb_top.lef \
                $(foreach corner,$(CORNERS),$(TOP_VIEWS)/ckb_top_$(corner).lib)
TOP_FILES    := $(filter-out %.odb,$(TOP_SOURCES)) $(TOP_VIEW_FILES) \
                $(ROOT)/constraints/ckb_top_func.sdc $(ROOT)/constraints/ckb_top_shift.sdc

.PHONY: handoff handoff-sources handoff-views

# A missing or empty source is named, and it stops the hand-off before any
# view is written.
handoff-sources:
	@missing=0; for file in $(LANE_FILES) $(TOP_SOURCES) $(CELL_LIBS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; done; \
	  [ $$missing -eq 0 ] || exit 1; \
	  echo "handoff: every source found"

# ------------------------------------------------------------------------------
# Views of the routed top: abstract LEF and a Liberty view for each corner
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, with its cell libraries and
# the lane's view of the same corner, as the lane's views are.
TOP_SDC      := $(ROOT)/constraints/ckb_top_func.sdc
cell_libs     = $(foreach vt,LVT SLVT, \
                  $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS    := $(foreach corner,$(CORNERS),$(call cell_libs,$(call kit_corner,$(corner))))
top_view      = CORNER_LIBS="$(call cell_libs,$(call kit_corner,$(1))) $(LANE_VIEWS)/ckb_lane_$(1).lib" \
                ROUTED_DB=$(TOP_FINAL)/ckb_top.odb SPEF=$(call spef,$(1),$(TOP_FINAL)/ckb_top) \
                SDC=$(TOP_VIEWS)/ckb_top_views.sdc LIBRARY_NAME=ckb_top_$(1) \
                VIEW_LIB=$(TOP_VIEWS)/ckb_top_$(1).lib $(2) \
                $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(TOP_VIEWS)/views_$(1).log 2>&1

handoff-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/views.hash: FORCE | handoff-sources
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_SDC) $(CELL_LIBS) \
	  $(foreach corner,$(CORNERS),$(LANE_VIEWS)/ckb_lane_$(corner).lib) \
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
# Hand-off folder: both levels' files and their list with the commit
# ------------------------------------------------------------------------------
# The folder is filled beside its place and moved there at the end, so a
# failed run leaves the last complete hand-off in place.
handoff: handoff-sources $(TOP_VIEW_FILES)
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
