# ==============================================================================
# top.mk   Top level stages, synthesis to GDS and sign-off
# ==============================================================================
# make -f tools/top.mk top-place, or top-final for the routed top and its GDS

LEVEL := top
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SYNTH_SOURCES = $(RTL_DIR)/ckb_pkg.sv $(RTL_DIR)/ckb_top.sv
RESETS        = rst_n axi_aresetn
SDC_FUNC      = $(ROOT)/constraints/ckb_top_func.sdc
SDC_SHIFT     = $(ROOT)/constraints/ckb_top_shift.sdc
CONFIG        = $(ROOT)/flow/top/config.mk
SDC_func      = $(SDC_FUNC)
SDC_shift     = $(SDC_SHIFT)
# A derivative's own hook scripts, which its settings name (LEVEL_SCRIPTS),
# count in every stage.
LEVEL_SCRIPTS    ?=
FLOORPLAN_SCRIPTS = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(addprefix $(ROOT)/flow/top/,floorplan.py pre_floorplan.tcl \
                      place_pins.tcl post_floorplan.tcl spine_regions.tcl place_lanes.tcl \
                      tapcell.tcl pdn.tcl) $(ROOT)/flow/common/scan_swap.tcl
PLACE_SCRIPTS     = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(addprefix $(ROOT)/flow/top/,scan_stitch.tcl place_repair.tcl) \
                    $(ROOT)/flow/common/scan_stitch.tcl
CTS_SCRIPTS       = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(addprefix $(ROOT)/flow/top/,pre_cts.tcl post_cts.tcl scan_restitch.tcl) \
                    $(SDC_FUNC) $(SDC_SHIFT)
GRT_SCRIPTS       = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(ROOT)/flow/top/pre_grt.tcl
ROUTE_SCRIPTS     = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(addprefix $(ROOT)/tools/hooks/,top_post_route.tcl top_shift_hold.tcl) \
                    $(SDC_FUNC) $(SDC_SHIFT)
FINAL_SCRIPTS     = $(CONFIG) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS) $(ROOT)/flow/top/layer_rc.tcl

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------
# The top sees the lane through the placed lane's LEF and slow Liberty, which
# the lane's rules make. The lane is the top's only macro.
LANE_VIEWS   ?= $(BUILD_ROOT)/lane/abstract
LANE_LEF     ?= $(LANE_VIEWS)/ckb_lane.lef
LANE_LIB     ?= $(LANE_VIEWS)/ckb_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/ckb_lane_fast.lib
LANE_GDS     ?= $(BUILD_ROOT)/lane/final/ckb_lane.gds
MACRO_NAMES  := ckb_lane
MACRO_LEFS   := $(LANE_LEF)
MACRO_LIBS   := $(LANE_LIB)
BLACKBOXES    =

ORFS         += LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_FAST_LIB=$(LANE_FAST_LIB) \
                LANE_GDS=$(LANE_GDS)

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
CTS_DB        = $(RESULTS)/4_cts.odb
GRT_DB        = $(RESULTS)/5_1_grt.odb
ROUTED_DB     = $(RESULTS)/5_route.odb
FINAL         = $(BUILD)/final
FINAL_DB      = $(FINAL)/$(DESIGN).odb
FINAL_DEF     = $(FINAL)/$(DESIGN).def
RESULTS_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN)/base
CLOCK_REPORT  = $(BUILD)/reports/cts_clock_slow.txt
ROUTED_SUMMARY = $(BUILD)/reports/routed_summary.txt
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
PLACED_NET    = $(BUILD)/$(DESIGN)_placed.v
PICTURE       = $(BUILD)/$(DESIGN)_placed.png
ROUTED_PICTURE = $(BUILD)/$(DESIGN)_routed.png
REPORTS       = $(BUILD)/reports
TIMING        = $(REPORTS)/placed_timing.txt
CHAINS        = $(BUILD)/scan_chains.json
RUN_TIMES     = $(BUILD)/run_times.txt

# Runs a recipe and adds its wall time to run_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES); exit $$status

.PHONY: top-pin-order top-lane-views top-synth top-floorplan-plan top-bumps top-floorplan \
        top-place top-def top-timing top-image top-ci top-clean top-cts top-cts-clock top-grt \
        top-route top-final top-routed-report top-routed-image top-signoff-layout top-signoff

top-synth:          $(NETLIST)
top-floorplan-plan: $(FLOORPLAN_MK)
top-bumps:          $(BUMPS)
top-floorplan:      $(FLOORPLAN_DB)
top-place:          $(PLACED_DB)
top-def:            $(PLACED_DEF)
top-timing:         $(TIMING)
top-image:          $(PICTURE)
top-ci:             top-timing top-def
top-cts:            $(CTS_DB)
top-cts-clock:      $(CLOCK_REPORT)
top-grt:            $(GRT_DB)
top-route:          $(ROUTED_DB)
top-final:          $(FINAL_DEF)
top-routed-report:  $(ROUTED_SUMMARY)
top-routed-image:   $(ROUTED_PICTURE)

# Sign-off of the routed top: timing and layout alone into the top's own
# folder, or the whole run into sign-off's default folder. Both read the
# lane's views and GDS that the lane's rules left.
top-signoff-layout: $(FINAL_DEF)
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --only timing,layout -j 4 \
	  --out $(BUILD)/signoff_layout
top-signoff:        $(FINAL_DEF)
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml -j 4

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
# A derivative with fewer lanes gives its lane count, and its settings may fix
# the spine's height (TOP_SPINE_HEIGHT, um).
TOP_LANES        ?= 8
TOP_SPINE_HEIGHT := $(shell sed -n 's/^export TOP_SPINE_HEIGHT *= *//p' $(DESIGN_CONFIG))

$(FLOORPLAN_MK): $(LANE_LEF) $(PIN_ORDER) $(ROOT)/flow/top/floorplan.py $(NETLIST) $(DESIGN_CONFIG)
	@mkdir -p $(REPORTS)
	$(PYTHON) $(ROOT)/flow/top/floorplan.py --lef $(LANE_LEF) --pins $(PIN_ORDER) --lanes $(TOP_LANES) \
	  $(if $(TOP_SPINE_HEIGHT),--spine-height $(TOP_SPINE_HEIGHT)) \
	  --cells $(BUILD)/synth/$(DESIGN).cells.txt --output $(FLOORPLAN_DIR) | tee $(REPORTS)/floorplan.txt

# Bump feed points on the placed grid's M9 straps, for the sign-off IR check
$(BUMPS): $(PLACED_DEF) $(ROOT)/flow/top/bumps.py
	$(PYTHON) $(ROOT)/flow/top/bumps.py --def $(PLACED_DEF) --output $@

$(STAMPS)/floorplan.hash: $(NETLIST) $(FLOORPLAN_MK) FORCE
	@$(STAMP) $@ $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_DIR) $(LANE_LEF) \
	  $(LANE_LIB) $(LANE_FAST_LIB) --text '$(ORFS)'

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	rm -rf $(BUILD)/orfs
	@$(call timed,floorplan,$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1)

# ------------------------------------------------------------------------------
# Placement: first placement, scan stitch, global placement, repair, legalize
# ------------------------------------------------------------------------------
$(STAMPS)/place.hash: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS) --text '$(ORFS)'

$(PLACED_DB): $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_* $(CHAINS)
	@$(call timed,place,$(ORFS) do-place > $(BUILD)/place.log 2>&1)

# ------------------------------------------------------------------------------
# Clock tree: lanes hung early by their insertion, constraints again, setup
# and hold repair at both corners
# ------------------------------------------------------------------------------
$(STAMPS)/cts.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(RESULTS)/3_place.sdc $(CTS_SCRIPTS) --text '$(ORFS)'

$(CTS_DB): $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_*
	@$(call timed,cts,$(ORFS) do-cts > $(BUILD)/cts.log 2>&1)

# Arrivals at the spine's flip-flops, the control domain and the lane pins,
# with each lane's flip-flops from its view, at the slow corner
$(STAMPS)/cts_clock.hash: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(SDC_FUNC) $(LANE_LIB) $(ROOT)/flow/top/report_clock.tcl

$(CLOCK_REPORT): $(STAMPS)/cts_clock.hash
	@mkdir -p $(REPORTS)
	@$(call timed,cts_clock,CORNER_NAME=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  LANE_LIB=$(LANE_LIB) CLOCK_DB=$(CTS_DB) SDC=$(SDC_FUNC) SPEF= REPORT=$@ \
	  $(PNR_CMD) $(ROOT)/flow/top/report_clock.tcl > $(BUILD)/cts_clock.log 2>&1)
	@cat $@

# ------------------------------------------------------------------------------
# Global route on M2 to M7 with repair at both corners
# ------------------------------------------------------------------------------
$(STAMPS)/grt.hash: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(RESULTS)/4_cts.sdc $(GRT_SCRIPTS) --text '$(ORFS)'

$(GRT_DB): $(STAMPS)/grt.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	@$(call timed,grt,$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1)

# ------------------------------------------------------------------------------
# Detailed route, repair on the extracted routes, filler cells
# ------------------------------------------------------------------------------
# Detailed routing takes most of the top's time, so it runs on more threads;
# the count is fixed, so the run repeats.
ROUTE_THREADS := 8

$(STAMPS)/route.hash: $(GRT_DB) FORCE
	@$(STAMP) $@ $(GRT_DB) $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(ROUTE_SCRIPTS) \
	  --text '$(ORFS) NUM_CORES=$(ROUTE_THREADS)'

# Shift mode's hold is repaired on the routed database in a session of its
# own, before the fillers go in.
shift_hold = SLOW_CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_CORNER_LIBS="$(FAST_LIBS)" \
  ROUTED_IN=$(RESULTS)/5_2_route.odb ROUTED_OUT=$(RESULTS)/5_2_route.odb SHIFT_SDC=$(SDC_SHIFT) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) RCX_RULES=$(RCX_FILE) \
  $(PNR_ENV) $(LAYPNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
  $(ROOT)/tools/hooks/top_shift_hold.tcl
TOP_HOLD_MARGIN := $(shell sed -n 's/^export TOP_HOLD_MARGIN *= *//p' $(CONFIG))

$(ROUTED_DB): $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	@$(call timed,route,$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route > $(BUILD)/route.log 2>&1 && \
	  $(shift_hold) > $(BUILD)/shift_hold.log 2>&1 && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc >> $(BUILD)/route.log 2>&1)

# ------------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and a GDS with the lane's merged
# ------------------------------------------------------------------------------
$(STAMPS)/final.hash: $(ROUTED_DB) FORCE
	@$(STAMP) $@ $(ROUTED_DB) $(RESULTS)/5_route.sdc $(FINAL_SCRIPTS) $(LANE_GDS) --text '$(ORFS)'

$(FINAL_DEF): $(STAMPS)/final.hash
	rm -rf $(RESULTS)/6_* $(FINAL)
	@$(call timed,final,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(BUILD)/final.log 2>&1)
	@mkdir -p $(FINAL)
	for kind in odb def v spef sdc gds; do \
	  cp $(RESULTS)/6_final.$$kind $(FINAL)/$(DESIGN).$$kind; done

# ------------------------------------------------------------------------------
# Final views of a closing ECO's database
# ------------------------------------------------------------------------------
# A closing ECO on the routed top writes its database as 6_1_fill.odb, with
# the SDC, into the variant eco under ECO_WORK; the flow's final report, DEF,
# netlist and GDS with the lane's merged are then made from it there.
ECO_WORK ?= $(BUILD)/eco_orfs

.PHONY: top-eco-report
top-eco-report:
	$(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------------------
# Routed timing at both corners in both modes, clock arrivals, router counts
# ------------------------------------------------------------------------------
# One session a corner, each with its own libraries, as at sign-off.
FAST_LIBS     = $(foreach vt,LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) $(LANE_FAST_LIB)

routed_report = CORNER_NAME=$(2) CORNER_LIBS="$(3)" ROUTED_DB=$(FINAL_DB) \
  SPEF=$(FINAL)/$(DESIGN).spef SDC=$(SDC_$(1)) \
  REPORT=$(REPORTS)/routed_$(1)_$(2).txt \
  $(PNR_CMD) $(ROOT)/flow/common/report_routed.tcl > $(BUILD)/routed_$(1)_$(2).log 2>&1
routed_clock = CORNER_NAME=$(1) CORNER_LIBS="$(2)" LANE_LIB=$(3) CLOCK_DB=$(FINAL_DB) \
  SPEF=$(FINAL)/$(DESIGN).spef SDC=$(SDC_FUNC) REPORT=$(REPORTS)/routed_clock_$(1).txt \
  $(PNR_CMD) $(ROOT)/flow/top/report_clock.tcl > $(BUILD)/routed_clock_$(1).log 2>&1

$(STAMPS)/routed_report.hash: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FINAL)/$(DESIGN).spef $(SDC_FUNC) $(SDC_SHIFT) $(LANE_LIB) \
	  $(LANE_FAST_LIB) $(ROOT)/flow/common/report_routed.tcl $(ROOT)/flow/top/report_clock.tcl

$(ROUTED_SUMMARY): $(STAMPS)/routed_report.hash
	@mkdir -p $(REPORTS)
	@$(call timed,routed_report,$(call routed_report,func,slow,$(SLOW_LIBS) $(MACRO_LIBS)) && \
	  $(call routed_report,func,fast,$(FAST_LIBS)) && \
	  $(call routed_report,shift,slow,$(SLOW_LIBS) $(MACRO_LIBS)) && \
	  $(call routed_report,shift,fast,$(FAST_LIBS)) && \
	  $(call routed_clock,slow,$(SLOW_LIBS) $(MACRO_LIBS),$(LANE_LIB)) && \
	  $(call routed_clock,fast,$(FAST_LIBS),$(LANE_FAST_LIB)))
	@{ for mode in func shift; do for corner in slow fast; do \
	     sed -n '1,/^register insertion/p' $(REPORTS)/routed_$${mode}_$${corner}.txt; done; done; \
	   cat $(REPORTS)/routed_clock_slow.txt $(REPORTS)/routed_clock_fast.txt; \
	   echo "router violations $$(grep -c '^violation type' $(RESULTS_REPORTS)/5_route_drc.rpt)"; \
	   grep -h -E "Found [0-9]+ (net|pin) violations" $(BUILD)/route.log | tail -2; \
	   grep -E "^\[INFO GRT-9010\]|^\[INFO GRT-9011\]" $(BUILD)/grt.log | tail -2; } | tee $@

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

# Picture of the routed top, from its final DEF
$(ROUTED_PICTURE): $(FINAL_DEF) $(ROOT)/flow/top/save_image.tcl
	@$(call timed,routed_image,PLACED_DEF=$(FINAL_DEF) PICTURE=$(BUILD)/$(DESIGN)_routed_full.png \
	  $(IMAGE_CMD) $(ROOT)/flow/top/save_image.tcl > $(BUILD)/routed_image.log 2>&1)
	convert $(BUILD)/$(DESIGN)_routed_full.png -resize 1000x $@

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
