# ==============================================================================
# lane.mk   Lane partition stages, synthesis to global placement
# ==============================================================================
# make -f tools/lane.mk lane-place

LEVEL := lane
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SYNTH_SOURCES = $(RTL_DIR)/ckb_pkg.sv $(RTL_DIR)/ckb_lane.sv
RESETS        = rst_n
BLACKBOXES    =
SDC_FUNC      = $(ROOT)/constraints/ckb_lane_func.sdc
SDC_SHIFT     = $(ROOT)/constraints/ckb_lane_shift.sdc
CONFIG        = $(ROOT)/flow/lane/config.mk
FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/lane/,config.mk floorplan.py pins.tcl \
                      macro_place.tcl tapcell.tcl pdn.tcl) \
                    $(addprefix $(ROOT)/flow/common/,pins.tcl scan_swap.tcl settings.py)
PLACE_SCRIPTS     = $(addprefix $(ROOT)/flow/lane/,config.mk scan_stitch.tcl) \
                    $(ROOT)/flow/common/scan_stitch.tcl

NETLIST       = $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  = $(RESULTS)/2_floorplan.odb
PLACED_DB     = $(RESULTS)/3_place.odb
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
PLACED_NET    = $(BUILD)/$(DESIGN)_placed.v
PICTURE       = $(BUILD)/$(DESIGN)_placed.png
TIMING        = $(BUILD)/reports/placed_timing.txt
CHAINS        = $(BUILD)/scan_chains.json
EQ_DIR        = $(BUILD)/eqcheck
EQ_RESULT     = $(EQ_DIR)/result.txt
REPORTS       = $(BUILD)/reports
RUN_TIMES     = $(BUILD)/run_times.txt
BAD_CASE      = $(ROOT)/tests/cases/ckb_lane_bad_floorplan.def
ABSTRACT      = $(BUILD)/abstract
comma        := ,
empty        :=
space        := $(empty) $(empty)

# Runs a recipe and adds its wall time to run_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES); exit $$status

.PHONY: lane-synth lane-floorplan lane-place lane-def lane-timing lane-image \
        lane-eqcheck lane-flow-check lane-check lane-check-bad lane-ir lane-abstract lane-early lane-ci \
        lane-clean

lane-synth:     $(NETLIST)
lane-floorplan: $(FLOORPLAN_DB)
lane-place:     $(PLACED_DB)
lane-def:       $(PLACED_DEF)
lane-timing:    $(TIMING)
lane-image:     $(PICTURE)
lane-eqcheck:   $(EQ_RESULT)
lane-flow-check: $(REPORTS)/flow_check.txt
lane-ir:        $(REPORTS)/ir_estimate.txt
lane-abstract:  $(ABSTRACT)/$(DESIGN).lef
lane-early:     $(PLACED_DEF)
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)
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

# Abstract for the top: LEF and slow Liberty. M6 is opened over the lane
# except for its supply straps, so the top can cross it on M6 and M7.
$(STAMPS)/abstract.hash: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) $(SDC_FUNC) $(ROOT)/flow/common/write_abstract.tcl \
	  $(ROOT)/flow/common/open_layers.py

$(ABSTRACT)/$(DESIGN).lef: $(STAMPS)/abstract.hash
	@mkdir -p $(ABSTRACT)
	grep -v "^set_driving_cell" $(SDC_FUNC) > $(ABSTRACT)/$(DESIGN)_abstract.sdc
	@$(call timed,abstract,PLACED_DB=$(PLACED_DB) SDC=$(ABSTRACT)/$(DESIGN)_abstract.sdc \
	  LIBRARY_NAME=$(DESIGN)_slow ABSTRACT_LIB=$(ABSTRACT)/$(DESIGN)_slow.lib \
	  ABSTRACT_LEF=$(ABSTRACT)/$(DESIGN)_closed.lef \
	  $(PNR_CMD) $(ROOT)/flow/common/write_abstract.tcl > $(BUILD)/abstract.log 2>&1)
	$(PYTHON) $(ROOT)/flow/common/open_layers.py $(ABSTRACT)/$(DESIGN)_closed.lef $@ M6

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
	  MACRO_POWER="fakeram_256x64 0.004 fakeram7_256x32 0.002" \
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
