# ==============================================================================
# top.mk   Top level stages, synthesis to placement
# ==============================================================================
# make -f tools/top.mk top-place

LEVEL := top
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SYNTH_SOURCES = $(RTL_DIR)/ckb_pkg.sv $(RTL_DIR)/ckb_top.sv
RESETS        = rst_n axi_aresetn
SDC_FUNC      = $(ROOT)/constraints/ckb_top_func.sdc
CONFIG        = $(ROOT)/flow/top/config.mk
FLOW_SCRIPTS  = $(ROOT)/flow/common $(ROOT)/flow/top

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------
# The top sees the lane through the placed lane's LEF and slow Liberty, which
# the lane's rules make. The lane is the top's only macro.
LANE_VIEWS   ?= $(BUILD_ROOT)/lane/abstract
LANE_LEF     ?= $(LANE_VIEWS)/ckb_lane.lef
LANE_LIB     ?= $(LANE_VIEWS)/ckb_lane_slow.lib
MACRO_NAMES  := ckb_lane
MACRO_LEFS   := $(LANE_LEF)
MACRO_LIBS   := $(LANE_LIB)
BLACKBOXES    =

ORFS         += LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)
SET_RC       := $(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
NETLIST       = $(BUILD)/synth/$(DESIGN).v
PIN_ORDER     = $(ROOT)/flow/top/ckb_top.pins
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOORPLAN_MK  = $(FLOORPLAN_DIR)/floorplan.mk
BUMPS         = $(BUILD)/$(DESIGN)_bumps.toml
FLOORPLAN_DB  = $(RESULTS)/2_floorplan.odb
PLACED_DB     = $(RESULTS)/3_place.odb
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
PLACED_NET    = $(BUILD)/$(DESIGN)_placed.v
PICTURE       = $(BUILD)/$(DESIGN)_placed.png
REPORTS       = $(BUILD)/reports
TIMING        = $(REPORTS)/placed_timing.txt
CHAINS        = $(BUILD)/scan_chains.json
RUN_TIMES     = $(BUILD)/run_times.txt

# Runs a recipe and adds its wall time to run_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES); exit $$status

.PHONY: top-pin-order top-lane-views top-synth top-floorplan-plan top-bumps top-floorplan \
        top-place top-def top-timing top-image top-ci top-clean

top-synth:          $(NETLIST)
top-floorplan-plan: $(FLOORPLAN_MK)
top-bumps:          $(BUMPS)
top-floorplan:      $(FLOORPLAN_DB)
top-place:          $(PLACED_DB)
top-def:            $(PLACED_DEF)
top-timing:         $(TIMING)
top-image:          $(PICTURE)
top-ci:             top-timing top-def

top-clean:
	rm -rf $(BUILD)

# The pin order is a committed file; this rewrites it from its generator.
top-pin-order:
	$(PYTHON) $(ROOT)/flow/top/pin_order.py --package $(RTL_DIR)/ckb_pkg.sv --output $(PIN_ORDER)

# ------------------------------------------------------------------------------
# Lane views, from the lane's own rules when they are missing; the stamps
# below follow their content once they exist
# ------------------------------------------------------------------------------
top-lane-views: $(LANE_LEF) $(LANE_LIB)

$(LANE_LEF):
	$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-abstract

$(LANE_LIB): $(LANE_LEF)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(STAMPS)/synth.hash: $(LANE_LIB) FORCE
	@$(STAMP) $@ $(RTL_DIR) $(SDC_FUNC) $(ROOT)/tools/synth.tcl $(LANE_LIB) --text '$(SYNTH_ENV)'

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D) $(REPORTS)
	rm -rf $(@D)/stages
	@$(call timed,synth,$(SYNTH_CMD) $(DESIGN) $(@D) $(SDC_FUNC) > $(@D)/synth.log 2>&1)
	@grep -E "FLOW-04[0-9]|PROOF-001" $(@D)/synth.log
	$(PYTHON) $(ROOT)/flow/common/cell_mix.py --netlist $@ --lef $(CELL_LEFS) \
	  --slvt-limit $(SLVT_LIMIT) | tee $(REPORTS)/synth_cell_mix.txt

# ------------------------------------------------------------------------------
# Floorplan: sizes from the lane outline, lanes, pins, scan swap, regions,
# taps and grid
# ------------------------------------------------------------------------------
# The spine's cell area from synthesis checks the spine height.
$(FLOORPLAN_MK): $(LANE_LEF) $(PIN_ORDER) $(ROOT)/flow/top/floorplan.py $(NETLIST)
	@mkdir -p $(REPORTS)
	$(PYTHON) $(ROOT)/flow/top/floorplan.py --lef $(LANE_LEF) --pins $(PIN_ORDER) \
	  --cells $(BUILD)/synth/$(DESIGN).cells.txt --output $(FLOORPLAN_DIR) | tee $(REPORTS)/floorplan.txt

# Bump feed points on the placed grid's M9 straps, for the sign-off IR check
$(BUMPS): $(PLACED_DEF) $(ROOT)/flow/top/bumps.py
	$(PYTHON) $(ROOT)/flow/top/bumps.py --def $(PLACED_DEF) --output $@

$(STAMPS)/floorplan.hash: $(NETLIST) $(FLOORPLAN_MK) FORCE
	@$(STAMP) $@ $(NETLIST) $(SDC_FUNC) $(FLOW_SCRIPTS) $(FLOORPLAN_DIR) $(LANE_LEF) \
	  $(LANE_LIB) --text '$(ORFS)'

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	rm -rf $(BUILD)/orfs
	@$(call timed,floorplan,$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1)

# ------------------------------------------------------------------------------
# Placement: first placement, scan stitch, global placement, repair, legalize
# ------------------------------------------------------------------------------
$(STAMPS)/place.hash: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS) --text '$(ORFS)'

$(PLACED_DB): $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_* $(CHAINS)
	@$(call timed,place,$(ORFS) do-place > $(BUILD)/place.log 2>&1)

# ------------------------------------------------------------------------------
# Views of the placed top
# ------------------------------------------------------------------------------
$(STAMPS)/views.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(ROOT)/flow/common/write_views.tcl

$(PLACED_DEF): $(STAMPS)/views.hash
	@$(call timed,views,PLACED_DB=$(PLACED_DB) PLACED_DEF=$(PLACED_DEF) PLACED_NET=$(PLACED_NET) \
	  $(PNR_CMD) $(ROOT)/flow/common/write_views.tcl > $(BUILD)/views.log 2>&1)

$(PLACED_NET): $(PLACED_DEF)

$(PICTURE): $(PLACED_DEF) $(ROOT)/flow/top/save_image.tcl
	@$(call timed,image,PLACED_DEF=$(PLACED_DEF) PICTURE=$(BUILD)/$(DESIGN)_placed_full.png \
	  $(IMAGE_CMD) $(ROOT)/flow/top/save_image.tcl > $(BUILD)/image.log 2>&1)
	convert $(BUILD)/$(DESIGN)_placed_full.png -resize 1000x $@

# ------------------------------------------------------------------------------
# Placed timing at the slow corner, function mode
# ------------------------------------------------------------------------------
$(STAMPS)/timing.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(SDC_FUNC) $(ROOT)/flow/common/report_placed.tcl

$(TIMING): $(STAMPS)/timing.hash
	@mkdir -p $(REPORTS)
	@$(call timed,timing,PLACED_DB=$(PLACED_DB) SDC=$(SDC_FUNC) REPORT=$@ SET_RC=$(SET_RC) \
	  $(PNR_CMD) $(ROOT)/flow/common/report_placed.tcl > $(BUILD)/timing.log 2>&1)
	@grep -E "^(wns|tns|setup|hold)" $@
