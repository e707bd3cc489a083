# ==============================================================================
# lane.mk   Lane partition stages, synthesis to GDS and views
# ==============================================================================
# make -f tools/lane.mk lane-place, or lane-abstract for the routed lane's views

LEVEL := lane
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SYNTH_SOURCES = $(RTL_DIR)/ckb_pkg.sv $(RTL_DIR)/ckb_lane.sv
RESETS        = rst_n
BLACKBOXES    =
SDC_FUNC      = $(ROOT)/constraints/ckb_lane_func.sdc
SDC_SHIFT     = $(ROOT)/constraints/ckb_lane_shift.sdc
CONFIG        = $(ROOT)/flow/lane/config.mk
SDC_func      = $(SDC_FUNC)
SDC_shift     = $(SDC_SHIFT)
# SRAM power in W for the drop estimates: 4 mW a data bank, 2 mW the table
MACRO_POWER  ?= fakeram_256x64 0.004 fakeram7_256x32 0.002
FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/lane/,config.mk floorplan.py pins.tcl \
                      macro_place.tcl tapcell.tcl pdn.tcl post_pdn.tcl) \
                    $(addprefix $(ROOT)/flow/common/,pins.tcl scan_swap.tcl settings.py) \
                    $(DESIGN_CONFIG)
PLACE_SCRIPTS     = $(addprefix $(ROOT)/flow/lane/,config.mk scan_stitch.tcl) $(DESIGN_CONFIG) \
                    $(ROOT)/flow/common/scan_stitch.tcl

CTS_SCRIPTS       = $(addprefix $(ROOT)/flow/lane/,config.mk pre_cts.tcl post_cts.tcl) $(DESIGN_CONFIG) \
                    $(SDC_FUNC)
ROUTE_SCRIPTS     = $(CONFIG) $(DESIGN_CONFIG) $(ROOT)/tools/hooks/lane_post_route.tcl $(SDC_FUNC)

NETLIST       = $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  = $(RESULTS)/2_floorplan.odb
PLACED_DB     = $(RESULTS)/3_place.odb
CTS_DB        = $(RESULTS)/4_cts.odb
GRT_DB        = $(RESULTS)/5_1_grt.odb
ROUTED_DB     = $(RESULTS)/5_route.odb
FINAL         = $(BUILD)/final
FINAL_DB      = $(FINAL)/$(DESIGN).odb
FINAL_DEF     = $(FINAL)/$(DESIGN).def
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
PLACED_NET    = $(BUILD)/$(DESIGN)_placed.v
PICTURE       = $(BUILD)/$(DESIGN)_placed.png
ROUTED_PICTURE = $(BUILD)/$(DESIGN)_routed.png
TIMING        = $(BUILD)/reports/placed_timing.txt
CHAINS        = $(BUILD)/scan_chains.json
EQ_DIR        = $(BUILD)/eqcheck
EQ_RESULT     = $(EQ_DIR)/result.txt
REPORTS       = $(BUILD)/reports
RUN_TIMES     = $(BUILD)/run_times.txt
BAD_CASE      = $(ROOT)/tests/cases/ckb_lane_bad_floorplan.def
ABSTRACT      = $(BUILD)/abstract
VIEWS         = $(BUILD)/views
RESULTS_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN)/base
ROUTED_SUMMARY  = $(REPORTS)/routed_summary.txt

# Fast and typical libraries beside the slow ones, macros' views in each
corner_libs   = $(foreach vt,LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)
FAST_LIBS     = $(call corner_libs,FF)
TYPICAL_LIBS  = $(call corner_libs,TT)
comma        := ,
empty        :=
space        := $(empty) $(empty)

# Runs a recipe and adds its wall time to run_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES); exit $$status

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final \
        lane-routed-report lane-routed-check lane-routed-ir lane-routed-image lane-views lane-signoff-layout \
        lane-signoff lane-def lane-timing lane-image \
        lane-eqcheck lane-flow-check lane-check lane-check-bad lane-ir lane-abstract lane-early lane-ci \
        lane-clean

lane-synth:     $(NETLIST)
lane-floorplan: $(FLOORPLAN_DB)
lane-place:     $(PLACED_DB)
lane-cts:       $(CTS_DB)
lane-grt:       $(GRT_DB)
lane-route:     $(ROUTED_DB)
lane-final:     $(FINAL_DEF)
lane-routed-report: $(ROUTED_SUMMARY)
lane-routed-ir: $(REPORTS)/routed_ir_estimate.txt
lane-routed-image: $(ROUTED_PICTURE)
lane-routed-check: $(FINAL_DEF)
	$(CHECK_CMD) --stage routed --def $(FINAL_DEF) --chains $(CHAINS)
lane-def:       $(PLACED_DEF)
lane-timing:    $(TIMING)
lane-image:     $(PICTURE)
lane-eqcheck:   $(EQ_RESULT)
lane-flow-check: $(REPORTS)/flow_check.txt
lane-ir:        $(REPORTS)/ir_estimate.txt
lane-views:     $(VIEWS)/$(DESIGN).lef
lane-abstract:  $(ABSTRACT)/$(DESIGN).lef
lane-early:     $(PLACED_DEF)
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Sign-off of the routed lane: timing and layout alone into the lane's own
# folder, or the whole run into sign-off's default folder, where the top's
# check of its levels finds it.
lane-signoff-layout: $(FINAL_DEF) $(ABSTRACT)/$(DESIGN).lef
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --only timing,layout -j $(THREADS) \
	  --out $(BUILD)/signoff/timing_layout
lane-signoff:   $(FINAL_DEF) $(ABSTRACT)/$(DESIGN).lef
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml -j $(THREADS)
lane-ci:        lane-flow-check lane-check lane-check-bad lane-timing lane-eqcheck \
                $(REPORTS)/placed_cell_mix.txt

lane-clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_DIR) $(SDC_FUNC) $(ROOT)/tools/synth.tcl --text '$(SYNTH_ENV)'

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D) $(REPORTS)
	rm -rf $(@D)/stages
	@$(call timed,synth,$(SYNTH_CMD) $(DESIGN) $(@D) $(SDC_FUNC) > $(@D)/synth.log 2>&1)
	@grep -E "FLOW-04[0-9]|PROOF-001" $(@D)/synth.log
	$(PYTHON) $(ROOT)/flow/common/cell_mix.py --netlist $@ --lef $(CELL_LEFS) \
	  --slvt-limit $(SLVT_LIMIT) | tee $(REPORTS)/synth_cell_mix.txt

# ------------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, macros, taps and grid
# ------------------------------------------------------------------------------
$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) --text '$(ORFS)'

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(REPORTS)
	$(PYTHON) $(ROOT)/flow/lane/floorplan.py --netlist $(NETLIST) --config $(CONFIG) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --make $(BUILD)/floorplan.mk \
	  --report $(REPORTS)/floorplan.txt
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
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
# Clock tree: macros off the net, tree, macros on the tree, constraints again,
# setup and hold repair at both corners
# ------------------------------------------------------------------------------
$(STAMPS)/cts.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(RESULTS)/3_place.sdc $(CTS_SCRIPTS) --text '$(ORFS)'

$(CTS_DB): $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_*
	@$(call timed,cts,$(ORFS) do-cts > $(BUILD)/cts.log 2>&1)

# ------------------------------------------------------------------------------
# Global route on M2 to M5 with repair at both corners, then antenna repair;
# the router stops where a gcell edge is short of tracks
# ------------------------------------------------------------------------------
$(STAMPS)/grt.hash: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(RESULTS)/4_cts.sdc $(CONFIG) $(DESIGN_CONFIG) --text '$(ORFS)'

$(GRT_DB): $(STAMPS)/grt.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	@$(call timed,grt,$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1)

# ------------------------------------------------------------------------------
# Detailed route, repair on the extracted routes, filler cells
# ------------------------------------------------------------------------------
$(STAMPS)/route.hash: $(GRT_DB) FORCE
	@$(STAMP) $@ $(GRT_DB) $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(ROUTE_SCRIPTS) \
	  --text '$(ORFS)'

$(ROUTED_DB): $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	@$(call timed,route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(BUILD)/route.log 2>&1)

# ------------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS
# ------------------------------------------------------------------------------
$(STAMPS)/final.hash: $(ROUTED_DB) FORCE
	@$(STAMP) $@ $(ROUTED_DB) $(RESULTS)/5_route.sdc $(CONFIG) $(DESIGN_CONFIG) --text '$(ORFS)'

$(FINAL_DEF): $(STAMPS)/final.hash
	rm -rf $(RESULTS)/6_* $(FINAL)
	@$(call timed,final,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(BUILD)/final.log 2>&1)
	@mkdir -p $(FINAL)
	for kind in odb def v spef sdc gds; do \
	  cp $(RESULTS)/6_final.$$kind $(FINAL)/$(DESIGN).$$kind; done

# ------------------------------------------------------------------------------
# Routed timing at both corners in both modes, router and antenna counts
# ------------------------------------------------------------------------------
# One session a corner, each with its own libraries, as at sign-off.
routed_report = CORNER_NAME=$(2) CORNER_LIBS="$(3)" ROUTED_DB=$(FINAL_DB) \
  SPEF=$(FINAL)/$(DESIGN).spef SDC=$(SDC_$(1)) \
  REPORT=$(REPORTS)/routed_$(1)_$(2).txt \
  $(PNR_CMD) $(ROOT)/flow/common/report_routed.tcl > $(BUILD)/routed_$(1)_$(2).log 2>&1

$(STAMPS)/routed_report.hash: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FINAL)/$(DESIGN).spef $(SDC_FUNC) $(SDC_SHIFT) \
	  $(ROOT)/flow/common/report_routed.tcl

$(ROUTED_SUMMARY): $(STAMPS)/routed_report.hash
	@mkdir -p $(REPORTS)
	@$(call timed,routed_report,$(call routed_report,func,slow,$(SLOW_LIBS) $(MACRO_LIBS)) && \
	  $(call routed_report,func,fast,$(FAST_LIBS)) && \
	  $(call routed_report,shift,slow,$(SLOW_LIBS) $(MACRO_LIBS)) && \
	  $(call routed_report,shift,fast,$(FAST_LIBS)))
	@{ for mode in func shift; do for corner in slow fast; do \
	     sed -n '1,/^register insertion/p' $(REPORTS)/routed_$${mode}_$${corner}.txt; done; done; \
	   echo "router violations $$(grep -c '^violation type' $(RESULTS_REPORTS)/5_route_drc.rpt)"; \
	   grep -h -E "Found [0-9]+ (net|pin) violations" $(BUILD)/route.log | tail -2; \
	   grep -E "^\[INFO GRT-9010\]|^\[INFO GRT-9011\]" $(BUILD)/grt.log | tail -2; } | tee $@

# Picture of the routed lane
$(STAMPS)/routed_image.hash: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DEF) $(ROOT)/flow/common/save_image.tcl

$(ROUTED_PICTURE): $(STAMPS)/routed_image.hash
	@$(call timed,routed_image,PLACED_DEF=$(FINAL_DEF) PICTURE=$@ \
	  $(IMAGE_CMD) $(ROOT)/flow/common/save_image.tcl > $(BUILD)/routed_image.log 2>&1)

# The placed lane's drop estimate, repeated on the routed lane
$(STAMPS)/routed_ir.hash: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(SDC_FUNC) $(ROOT)/flow/common/estimate_ir.tcl

$(REPORTS)/routed_ir_estimate.txt: $(STAMPS)/routed_ir.hash
	@mkdir -p $(REPORTS)
	@$(call timed,routed_ir,PLACED_DB=$(FINAL_DB) SDC=$(SDC_FUNC) SUPPLY_VOLTAGE=0.63 \
	  MACRO_POWER="$(MACRO_POWER)" \
	  $(PNR_CMD) $(ROOT)/flow/common/estimate_ir.tcl > $(BUILD)/routed_ir.log 2>&1)
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(BUILD)/routed_ir.log | tee $@

# ------------------------------------------------------------------------------
# Views of the placed lane
# ------------------------------------------------------------------------------
$(STAMPS)/views.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(ROOT)/flow/common/write_views.tcl

$(PLACED_DEF): $(STAMPS)/views.hash
	@$(call timed,views,PLACED_DB=$(PLACED_DB) PLACED_DEF=$(PLACED_DEF) PLACED_NET=$(PLACED_NET) \
	  $(PNR_CMD) $(ROOT)/flow/common/write_views.tcl > $(BUILD)/views.log 2>&1)

$(PLACED_NET): $(PLACED_DEF)

$(STAMPS)/cell_mix.hash: $(PLACED_DEF) FORCE
	@$(STAMP) $@ $(PLACED_NET) $(ROOT)/flow/common/cell_mix.py

$(REPORTS)/placed_cell_mix.txt: $(STAMPS)/cell_mix.hash
	$(PYTHON) $(ROOT)/flow/common/cell_mix.py --netlist $(PLACED_NET) --lef $(CELL_LEFS) \
	  --slvt-limit $(SLVT_LIMIT) | tee $@

$(STAMPS)/image.hash: $(PLACED_DEF) FORCE
	@$(STAMP) $@ $(PLACED_DEF) $(ROOT)/flow/common/save_image.tcl

$(PICTURE): $(STAMPS)/image.hash
	@$(call timed,image,PLACED_DEF=$(PLACED_DEF) PICTURE=$@ \
	  $(IMAGE_CMD) $(ROOT)/flow/common/save_image.tcl > $(BUILD)/image.log 2>&1)

# ------------------------------------------------------------------------------
# Views of the routed lane for the top: abstract LEF and a Liberty view for
# each corner
# ------------------------------------------------------------------------------
# M6 is opened over the lane except for its supply straps, which are the
# lane's supply pins, so the top can cross it on M6 and M7. The top reads
# build/lane/abstract, which links to these views.
block_view = CORNER_LIBS="$(2)" ROUTED_DB=$(FINAL_DB) SPEF=$(FINAL)/$(DESIGN).spef \
  SDC=$(VIEWS)/$(DESIGN)_views.sdc LIBRARY_NAME=$(DESIGN)_$(1) VIEW_LIB=$(VIEWS)/$(DESIGN)_$(1).lib \
  $(3) $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(BUILD)/views_$(1).log 2>&1

$(STAMPS)/block_views.hash: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FINAL)/$(DESIGN).spef $(SDC_FUNC) \
	  $(ROOT)/flow/common/write_block_views.tcl $(ROOT)/flow/common/open_layers.py

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/block_views.hash
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $(SDC_FUNC) > $(VIEWS)/$(DESIGN)_views.sdc
	@$(call timed,views,$(call block_view,slow,$(SLOW_LIBS) $(MACRO_LIBS),ABSTRACT_LEF=$(VIEWS)/$(DESIGN)_closed.lef) && \
	  $(call block_view,typical,$(TYPICAL_LIBS)) && \
	  $(call block_view,fast,$(FAST_LIBS)))
	$(PYTHON) $(ROOT)/flow/common/open_layers.py $(VIEWS)/$(DESIGN)_closed.lef $@ M6

$(ABSTRACT)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).lef
	rm -rf $(ABSTRACT) && mkdir -p $(ABSTRACT)
	for view in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_typical.lib $(DESIGN)_fast.lib; do \
	  ln -s ../views/$$view $(ABSTRACT)/$$view; done

# ------------------------------------------------------------------------------
# Placed timing at the slow corner, function mode
# ------------------------------------------------------------------------------
$(STAMPS)/timing.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(SDC_FUNC) $(ROOT)/flow/common/report_placed.tcl

$(TIMING): $(STAMPS)/timing.hash
	@mkdir -p $(REPORTS)
	@$(call timed,timing,PLACED_DB=$(PLACED_DB) SDC=$(SDC_FUNC) REPORT=$@ \
	  $(PNR_CMD) $(ROOT)/flow/common/report_placed.tcl > $(BUILD)/timing.log 2>&1)
	@grep -E "^(wns|tns|setup|hold)" $@

# ------------------------------------------------------------------------------
# Static drop estimate, 4 mW a data bank and 2 mW for the table
# ------------------------------------------------------------------------------
$(STAMPS)/ir.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(SDC_FUNC) $(ROOT)/flow/common/estimate_ir.tcl

$(REPORTS)/ir_estimate.txt: $(STAMPS)/ir.hash
	@mkdir -p $(REPORTS)
	@$(call timed,ir,PLACED_DB=$(PLACED_DB) SDC=$(SDC_FUNC) SUPPLY_VOLTAGE=0.63 \
	  MACRO_POWER="$(MACRO_POWER)" \
	  $(PNR_CMD) $(ROOT)/flow/common/estimate_ir.tcl > $(BUILD)/ir.log 2>&1)
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(BUILD)/ir.log | tee $@

# ------------------------------------------------------------------------------
# Constraints, macros and supplies of the placed lane
# ------------------------------------------------------------------------------
# A constraint that matches nothing is only a warning of read_sdc, so the
# log is searched for those warnings.
$(STAMPS)/flow_check.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(SDC_FUNC) $(SDC_SHIFT) $(ROOT)/flow/common/check_placed.tcl

$(REPORTS)/flow_check.txt: $(STAMPS)/flow_check.hash
	@mkdir -p $(REPORTS)
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  PLACED_DB=$(PLACED_DB) SDC=$$sdc REPORT_DIR=$(REPORTS) \
	    $(PNR_CMD) $(ROOT)/flow/common/check_placed.tcl > $(BUILD)/flow_check.log 2>&1 || \
	    { grep -E "FAIL|ERROR" $(BUILD)/flow_check.log; exit 1; }; \
	  if grep -E "STA-0(349|366|367|471)|not found" $(BUILD)/flow_check.log; then \
	    echo "FAIL constraints: $$(basename $$sdc) names objects that do not exist"; exit 1; fi; \
	  echo "== $$(basename $$sdc)"; grep -E "^(PASS|FAIL|macros|placed)" $(BUILD)/flow_check.log; \
	done | tee $@.part && mv $@.part $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
CHECK_CMD = $(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(CONFIG) \
            --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

lane-check: $(PLACED_DEF)
	$(CHECK_CMD) --def $(PLACED_DEF) --chains $(CHAINS)

# The bad case must fail, on each of the faults that it holds.
lane-check-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK_CMD) --def $(BAD_CASE) > $(BUILD)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; fi
	@cat $(BUILD)/check_bad.log
	@for fault in pin_side macro_orientation scan_chain; do \
	  grep -q "FAIL $$fault" $(BUILD)/check_bad.log || \
	    { echo "check_floorplan missed $$fault in the bad case"; exit 1; }; done
	@grep -q "chain 3 forks or breaks after 1 flops" $(BUILD)/check_bad.log || \
	  { echo "check_floorplan followed chain 3 through an AND gate"; exit 1; }
	@! grep -q "chain 0 " $(BUILD)/check_bad.log || \
	  { echo "check_floorplan did not follow chain 0 through a clock inverter"; exit 1; }
	@echo "check_floorplan fails the bad case as it must"

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck runs in the real folder with its inputs one folder below. Scan
# shift is held off and the scan outputs, which the RTL ties low, are taken
# off both sides.
EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

$(STAMPS)/eqcheck.hash: $(PLACED_DEF) FORCE
	@$(STAMP) $@ $(PLACED_NET) $(RTL_DIR) $(BUILD)/synth/stages

$(EQ_RESULT): $(STAMPS)/eqcheck.hash
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(REF_CMD) --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v -y $(RTL_DIR) $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) $(ROOT)/flow/common/remove_port.py scan_out $(PLACED_NET) $(EQ_DIR)/in/net.v
	printf "%s\n" \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	@start=$$(date +%s); cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; echo "eqcheck $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES); \
	  tail -5 eqcheck.out; echo "eqcheck exit $$status" > result.txt; \
	  if [ $$status -ne 0 ]; then mv result.txt result.failed; exit 1; fi
