# ==============================================================================
# eco.mk   Kit-update ECO on the routed lane and top
# ==============================================================================
# make -f tools/eco.mk eco-lane, eco-top, or eco for both. Each stage reads
# the database of the stage before and writes build/eco/LEVEL/NN_stage.odb;
# stamps redo a stage when the content of its inputs changes.

LEVEL := eco
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

ECO_SCRIPTS   := $(ROOT)/flow/eco
HOOKS         := $(ROOT)/tools/hooks
CASES         := $(ROOT)/tests/cases
THREADS       := 4
ROUTE_THREADS := 8

# ------------------------------------------------------------------------------
# Updated platform
# ------------------------------------------------------------------------------
# The platform's make include lists its Liberty, rules, banned cells and
# dont-use list; make reads it again once it is written.
ECO_PLATFORM := $(BUILD)/platform
-include $(ECO_PLATFORM)/platform.mk

$(STAMPS)/platform.hash: FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/platform.py $(ROOT)/tools/common.mk --text '$(PLATFORM_DIR)'

$(ECO_PLATFORM)/platform.mk: $(STAMPS)/platform.hash
	$(PYTHON) $(ECO_SCRIPTS)/platform.py --out $(ECO_PLATFORM) > $(BUILD)/platform.log 2>&1 || \
	  { tail -5 $(BUILD)/platform.log; exit 1; }

# The platform alone, for sign-off's RTL checks of a configuration that
# names the ECO's corners
.PHONY: eco-platform
eco-platform: $(ECO_PLATFORM)/platform.mk

# Estimates read the platform's layer values and then the update's. The
# placement estimate goes by the average signal and clock wire, so these
# grow with the layers' capacitance, taken as the ratio on M2.
ECO_RC := $(BUILD)/layer_rc.tcl

$(ECO_RC): $(PLATFORM_DIR)/setRC.tcl $(ECO_PLATFORM)/platform.mk
	{ cat $(PLATFORM_DIR)/setRC.tcl $(ECO_LAYER_RC); \
	  awk 'function value() { for (i = 1; i < NF; i++) if ($$i == "-capacitance") return $$(i + 1) } \
	       FNR == NR && /-layer M2 / { base = value() } \
	       FNR == NR && /^set_wire_rc/ { wires[++count] = $$0 } \
	       FNR != NR && /-layer M2 / { ratio = value() / base } \
	       END { if (!ratio || !count) exit 1; \
	             for (n = 1; n <= count; n++) { $$0 = wires[n]; \
	               for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) = sprintf("%.6E", $$(i + 1) * ratio); \
	               print } }' $(PLATFORM_DIR)/setRC.tcl $(ECO_LAYER_RC); } > $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# Each level's base database, constraints, libraries, margins and layers.
# The top times its lanes by the ECO lane's views.
config_value = $(shell sed -n 's/^export $(1) *= *//p' $(2))

LANE_BASE        := $(BUILD_ROOT)/lane/final
TOP_BASE         := $(BUILD_ROOT)/top/final
LANE_VIEWS       := $(BUILD)/lane/views
LANE_LEF         := $(LANE_VIEWS)/ckb_lane.lef
KIT_MACRO_LIBS   := $(MACRO_LIBS)

DESIGN_lane      := ckb_lane
CONFIG_lane      := $(ROOT)/flow/lane/config.mk
SLOW_lane        := $(ECO_SLOW_LIBS) $(KIT_MACRO_LIBS)
TYPICAL_lane     := $(ECO_TYPICAL_LIBS) $(KIT_MACRO_LIBS)
FAST_lane        := $(ECO_FAST_LIBS) $(KIT_MACRO_LIBS)
BASE_LIBS_lane   := $(SLOW_LIBS) $(KIT_MACRO_LIBS)
SETUP_lane       := $(call config_value,LANE_SETUP_MARGIN,$(CONFIG_lane))
HOLD_lane        := $(call config_value,LANE_HOLD_MARGIN,$(CONFIG_lane))
LAYERS_lane      := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 CLOCK_ROUTING_LAYERS=M4-M5
REPAIR_lane      :=
LANE_INPUTS_lane :=

DESIGN_top       := ckb_top
CONFIG_top       := $(ROOT)/flow/top/config.mk
SLOW_top         := $(ECO_SLOW_LIBS) $(LANE_VIEWS)/ckb_lane_slow.lib
TYPICAL_top      := $(ECO_TYPICAL_LIBS) $(LANE_VIEWS)/ckb_lane_typical.lib
FAST_top         := $(ECO_FAST_LIBS) $(LANE_VIEWS)/ckb_lane_fast.lib
BASE_LIBS_top    := $(SLOW_LIBS) $(BUILD_ROOT)/lane/views/ckb_lane_slow.lib
SETUP_top        := $(call config_value,TOP_SETUP_MARGIN,$(CONFIG_top))
HOLD_top         := $(call config_value,TOP_HOLD_MARGIN,$(CONFIG_top))
# The top's tree nets above the leaves stay on M5 to M7 (pre_grt.tcl), and
# repair leaves the tree as built, as in the base flow.
LAYERS_top       := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 CLOCK_ROUTING_LAYERS=M5-M7
REPAIR_top       := -skip_last_gasp
LANE_INPUTS_top  := $(LANE_LEF)

# Nets that the router once stopped on with DRT-1231, though no stage
# touched them, are listed here by level.
EXTRA_NETS_lane  :=
EXTRA_NETS_top   :=

# The base databases and reports come from the levels' own rules when they
# are missing.
$(BUILD)/lane/stamps/replace.hash: $(LANE_BASE)/ckb_lane.odb
$(BUILD)/top/stamps/replace.hash: $(TOP_BASE)/ckb_top.odb

$(LANE_BASE)/ckb_lane.odb $(BUILD_ROOT)/lane/views/ckb_lane.lef:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/lane.mk lane-final lane-abstract

$(TOP_BASE)/ckb_top.odb:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/top.mk top-final

$(BUILD_ROOT)/%/reports/routed_summary.txt:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/$*.mk $*-routed-report

FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 \
                DECAPx4 DECAPx6 DECAPx10))

# Repair before routing moves no unchanged cell and does not place the die
# again; setup repair changes the cells of failing paths alone.
HOLD_REPAIR_ARGS  = -skip_cell_moves -skip_placing_again $(REPAIR_$*)
SETUP_REPAIR_ARGS = -few_cells $(HOLD_REPAIR_ARGS)

# Shared settings of the stage scripts, for the level in $*
stage_env = CORNER_LIBS="$(SLOW_$*)" SLOW_CORNER_LIBS="$(SLOW_$*)" FAST_CORNER_LIBS="$(FAST_$*)" \
  SDC=$(ROOT)/constraints/$(DESIGN_$*)_func.sdc SET_RC=$(ECO_RC) DONT_USE="$(ECO_DONT_USE)" \
  SETUP_MARGIN=$(SETUP_$*) HOLD_MARGIN=$(HOLD_$*) SETUP_REPAIR_ARGS="$(SETUP_REPAIR_ARGS)" \
  HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(LAYERS_$*)
stage_run = $(stage_env) $(LAYPNR) -no_init -no_splash -threads $(1) -exit $(ECO_SCRIPTS)/$(2).tcl
stage_inputs = $(SLOW_$*) $(FAST_$*) $(ECO_RC) $(ROOT)/constraints/$(DESIGN_$*)_func.sdc \
  $(ECO_SCRIPTS)/changes.tcl $(LANE_INPUTS_$*)

# Runs a recipe and adds its wall time to the level's run_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TIMES); exit $$status
TIMES = $(BUILD)/$*/run_times.txt

# The equivalence targets are pattern rules, which make skips for phony
# targets, so they are left out here.
.PHONY: eco eco-lane eco-top eco-lane-lef eco-lane-lef-bad eco-equivalence-bad eco-clean
.SECONDARY:

eco:      eco-lane eco-top
eco-lane: $(BUILD)/lane/reports/eco_summary.txt eco-lane-lef eco-equivalence-lane
eco-top:  $(BUILD)/top/reports/eco_summary.txt eco-equivalence-top

eco-clean:
	rm -rf $(BUILD)/lane $(BUILD)/top $(BUILD)/stamps

# ------------------------------------------------------------------------------
# 1 Banned instances replaced
# ------------------------------------------------------------------------------
$(BUILD)/%/stamps/replace.hash: $(ECO_RC) FORCE
	@$(STAMP) $@ $(BASE_$*) $(ECO_BANNED) $(call stage_inputs) $(ECO_SCRIPTS)/replace_banned.tcl \
	  --text '$(ECO_DONT_USE)'
BASE_lane = $(addprefix $(LANE_BASE)/ckb_lane.,odb spef)
BASE_top  = $(addprefix $(TOP_BASE)/ckb_top.,odb spef)

# The top keeps the base lane's abstract, so the ECO lane's must equal it.
$(BUILD)/top/stamps/replace.hash: $(LANE_LEF) eco-lane-lef

$(BUILD)/%/01_replace.odb: $(BUILD)/%/stamps/replace.hash
	@mkdir -p $(@D)/reports && rm -f $(@D)/run_times.txt
	@$(call timed,replace,BASE_DB=$(word 1,$(BASE_$*)) BASE_SPEF=$(word 2,$(BASE_$*)) \
	  BANNED_CELLS=$(ECO_BANNED) REPORT=$(@D)/reports/replace.txt CHANGES=$(@D)/01_replace.changes \
	  OUT_DB=$@ $(call stage_run,$(THREADS),replace_banned) > $(@D)/01_replace.log 2>&1)
	@cat $(@D)/reports/replace.txt

# ------------------------------------------------------------------------------
# 2 Replacements legalized among locked cells
# ------------------------------------------------------------------------------
$(BUILD)/%/stamps/legalize.hash: $(BUILD)/%/01_replace.odb FORCE
	@$(STAMP) $@ $< $(@D)/../01_replace.changes $(ECO_SCRIPTS)/legalize.tcl $(ECO_SCRIPTS)/changes.tcl

$(BUILD)/%/02_legalize.odb: $(BUILD)/%/stamps/legalize.hash
	@$(call timed,legalize,IN_DB=$(@D)/01_replace.odb PREVIOUS_CHANGES=$(@D)/01_replace.changes \
	  CHANGES=$(@D)/02_legalize.changes OUT_DB=$@ \
	  $(call stage_run,$(THREADS),legalize) > $(@D)/02_legalize.log 2>&1)
	@grep -E "max displacement|DPL-95" $(@D)/02_legalize.log || true

# ------------------------------------------------------------------------------
# 3 Setup and hold repair on the updated estimates
# ------------------------------------------------------------------------------
$(BUILD)/%/stamps/repair.hash: $(BUILD)/%/02_legalize.odb FORCE
	@$(STAMP) $@ $< $(call stage_inputs) $(ECO_SCRIPTS)/repair.tcl \
	  --text '$(call stage_env)'

$(BUILD)/%/03_repair.odb: $(BUILD)/%/stamps/repair.hash
	@$(call timed,repair,IN_DB=$(@D)/02_legalize.odb CHANGES=$(@D)/03_repair.changes OUT_DB=$@ \
	  $(call stage_run,$(THREADS),repair) > $(@D)/03_repair.log 2>&1)
	@grep -E "^(worst slack|tns)" $(@D)/03_repair.log

# ------------------------------------------------------------------------------
# 4 Incremental route and repair on the extracted routes
# ------------------------------------------------------------------------------
# The top's shift mode repairs its hold on the routed database in a session
# of its own, as in the base flow.
route_env = IN_DB=$(@D)/03_repair.odb \
  PREVIOUS_CHANGES="$(addprefix $(@D)/,01_replace.changes 02_legalize.changes 03_repair.changes)" \
  ROUTE_EXTRA_NETS="$(EXTRA_NETS_$*)" DRC_REPORT=$(@D)/reports/route_drc.rpt \
  POST_ROUTE_TCL=$(HOOKS)/eco_post_route.tcl RCX_RULES=$(ECO_RCX_SS) OUT_DB=$@
shift_hold = SLOW_CORNER_LIBS="$(SLOW_top)" FAST_CORNER_LIBS="$(FAST_top)" \
  ROUTED_IN=$@ ROUTED_OUT=$@ SHIFT_SDC=$(ROOT)/constraints/ckb_top_shift.sdc \
  HOLD_MARGIN=$(HOLD_top) RCX_RULES=$(ECO_RCX_SS) SET_RC=$(ECO_RC) \
  $(LAYPNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(HOOKS)/top_shift_hold.tcl

$(BUILD)/%/stamps/route.hash: $(BUILD)/%/03_repair.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(@D)/../,01_replace.changes 02_legalize.changes 03_repair.changes) \
	  $(call stage_inputs) $(ECO_RCX_SS) $(ECO_SCRIPTS)/route.tcl \
	  $(HOOKS)/eco_post_route.tcl $(HOOKS)/top_shift_hold.tcl \
	  --text '$(call stage_env) $(EXTRA_NETS_$*)'

SHIFT_HOLD_top = && $(shift_hold) > $(@D)/04_shift_hold.log 2>&1

$(BUILD)/%/04_route.odb: $(BUILD)/%/stamps/route.hash
	@$(call timed,route,$(route_env) $(call stage_run,$(ROUTE_THREADS),route) \
	  > $(@D)/04_route.log 2>&1 $(SHIFT_HOLD_$*))
	@grep -E "^route:|RCX-0910" $(@D)/04_route.log $(if $(SHIFT_HOLD_$*),$(@D)/04_shift_hold.log)

# ------------------------------------------------------------------------------
# 5 Fill, final database, DEF, netlist, parasitics, constraints and GDS
# ------------------------------------------------------------------------------
# The flow's own final report and GDS merge run on a variant of their own,
# with the updated Liberty and rules. The top's GDS takes the ECO lane's.
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG_$*) WORK_HOME=$(BUILD)/$*/orfs FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ECO_DONT_USE)" \
  WC_NLDM_LIB_FILES="$(ECO_SLOW_LIBS)" BC_NLDM_LIB_FILES="$(ECO_FAST_LIBS)" \
  TC_NLDM_LIB_FILES="$(ECO_TYPICAL_LIBS)" RCX_RULES=$(ECO_RCX_SS) \
  SYNTH_NETLIST_FILES=$(BUILD_ROOT)/$*/synth/$(DESIGN_$*).v \
  CKB_ROOT=$(ROOT) CKB_BUILD=$(BUILD_ROOT)/$* $(ORFS_LANE_$*)
ORFS_LANE_top = LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_VIEWS)/ckb_lane_slow.lib \
  LANE_FAST_LIB=$(LANE_VIEWS)/ckb_lane_fast.lib LANE_GDS=$(BUILD)/lane/final/ckb_lane.gds
ECO_RESULTS = $(BUILD)/$*/orfs/results/asap7/$(DESIGN_$*)/eco

$(BUILD)/%/stamps/final.hash: $(BUILD)/%/04_route.odb FORCE
	@$(STAMP) $@ $< $(call stage_inputs) $(ECO_RCX_SS) $(ECO_SCRIPTS)/fill.tcl $(CONFIG_$*) \
	  $(ORFS_GDS_$*) --text '$(call eco_orfs) $(FILL_CELLS)'
ORFS_GDS_top = $(BUILD)/lane/final/ckb_lane.gds

$(BUILD)/top/stamps/final.hash: $(BUILD)/lane/05_final.odb

$(BUILD)/%/05_final.odb: $(BUILD)/%/stamps/final.hash
	rm -rf $(BUILD)/$*/orfs $(BUILD)/$*/final && mkdir -p $(ECO_RESULTS) $(BUILD)/$*/final
	@$(call timed,fill,IN_DB=$(@D)/04_route.odb FILL_CELLS="$(FILL_CELLS)" OUT_DB=$@.part \
	  FILL_DB=$(ECO_RESULTS)/6_1_fill.odb FILL_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  $(call stage_run,$(THREADS),fill) > $(@D)/05_final.log 2>&1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(call timed,final,$(call eco_orfs) do-6_report do-gds > $(@D)/final.log 2>&1)
	for kind in odb def v spef sdc gds; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(@D)/final/$(DESIGN_$*).$$kind; done
	@$(call timed,spef,CORNER_RULES="slow $(ECO_RCX_SS) typical $(ECO_RCX_TT) fast $(ECO_RCX_FF)" \
	  ROUTED_DB=$(@D)/final/$(DESIGN_$*).odb SPEF_PREFIX=$(@D)/final/$(DESIGN_$*) \
	  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ECO_SCRIPTS)/write_spef.tcl \
	  > $(@D)/spef.log 2>&1)
	mv $@.part $@

# ------------------------------------------------------------------------------
# 6 Lane views: abstract and a Liberty view for each corner
# ------------------------------------------------------------------------------
# As for the base lane: one corner a session, constraints without
# set_driving_cell, M6 opened over the lane but for its supply straps.
block_view = CORNER_LIBS="$(2)" ROUTED_DB=$(BUILD)/lane/final/ckb_lane.odb \
  SPEF=$(BUILD)/lane/final/ckb_lane_$(1).spef SDC=$(LANE_VIEWS)/ckb_lane_views.sdc \
  LIBRARY_NAME=ckb_lane_$(1) VIEW_LIB=$(LANE_VIEWS)/ckb_lane_$(1).lib $(3) \
  $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(BUILD)/lane/views_$(1).log 2>&1

$(STAMPS)/lane_views.hash: $(BUILD)/lane/05_final.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/constraints/ckb_lane_func.sdc $(ROOT)/flow/common/write_block_views.tcl \
	  $(ROOT)/flow/common/open_layers.py $(SLOW_lane) $(TYPICAL_lane) $(FAST_lane)

$(LANE_LEF): TIMES = $(BUILD)/lane/run_times.txt
$(LANE_LEF): $(STAMPS)/lane_views.hash
	rm -rf $(LANE_VIEWS) && mkdir -p $(LANE_VIEWS)
	grep -v "^set_driving_cell" $(ROOT)/constraints/ckb_lane_func.sdc > $(LANE_VIEWS)/ckb_lane_views.sdc
	@$(call timed,views,$(call block_view,slow,$(SLOW_lane),ABSTRACT_LEF=$(LANE_VIEWS)/ckb_lane_closed.lef) && \
	  $(call block_view,typical,$(TYPICAL_lane)) && \
	  $(call block_view,fast,$(FAST_lane)))
	$(PYTHON) $(ROOT)/flow/common/open_layers.py $(LANE_VIEWS)/ckb_lane_closed.lef $@ M6

# The lane's outline, pins and pin order are frozen, so its abstract must be
# the base lane's to the byte.
lef_compare = cmp -s $(1) $(BUILD_ROOT)/lane/views/ckb_lane.lef || \
  { diff $(1) $(BUILD_ROOT)/lane/views/ckb_lane.lef | head -20; \
    echo "FAIL lane abstract: $(1) differs from the base lane's"; exit 1; }

eco-lane-lef: $(LANE_LEF) $(BUILD_ROOT)/lane/views/ckb_lane.lef
	@$(call lef_compare,$(LANE_LEF))
	@echo "PASS lane abstract: equal to the base lane's"

eco-lane-lef-bad: $(LANE_LEF)
	@rm -rf $(BUILD)/lef_bad && mkdir -p $(BUILD)/lef_bad
	sed -f $(CASES)/ckb_lane_bad_abstract.sed $(LANE_LEF) > $(BUILD)/lef_bad/ckb_lane.lef
	@if ( $(call lef_compare,$(BUILD)/lef_bad/ckb_lane.lef) ) > $(BUILD)/lef_bad/compare.txt 2>&1; then \
	  echo "the abstract comparison passed the bad case"; exit 1; fi
	@grep "^FAIL lane abstract" $(BUILD)/lef_bad/compare.txt
	@echo "the abstract comparison fails the bad case as it must"

# ------------------------------------------------------------------------------
# Equivalence of the ECO netlist with the base netlist
# ------------------------------------------------------------------------------
# Register by register, scan included: the ECO changes no flip-flop. Both
# netlists are read with the kit's own Liberty, which still holds the banned
# cells, and the top's lanes are boxes compared at their pins.
eq_job = printf "%s\n" \
  "input_paths: ['in/base.v', 'in/eco.v']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(2)))]" \
  "registers: paired" \
  "clock: ['clk']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(3)/job.yaml
eq_run = cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
comma := ,
empty :=
space := $(empty) $(empty)

eco-equivalence-%: $(BUILD)/%/05_final.odb
	rm -rf $(BUILD)/$*/eqcheck && mkdir -p $(BUILD)/$*/eqcheck/in
	cp $(BUILD_ROOT)/$*/final/$(DESIGN_$*).v $(BUILD)/$*/eqcheck/in/base.v
	cp $(BUILD)/$*/final/$(DESIGN_$*).v $(BUILD)/$*/eqcheck/in/eco.v
	@$(call eq_job,$(DESIGN_$*),$(BASE_LIBS_$*),$(BUILD)/$*/eqcheck)
	@start=$$(date +%s); $(call eq_run,$(BUILD)/$*/eqcheck); status=$$?; \
	  echo "eqcheck $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$*/run_times.txt; \
	  grep -h "Verdict" $(BUILD)/$*/eqcheck/eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# The lane's ECO netlist with its first OR2 replacement made an AND2
eco-equivalence-bad: $(BUILD)/lane/05_final.odb
	rm -rf $(BUILD)/eqcheck_bad && mkdir -p $(BUILD)/eqcheck_bad/in
	cp $(BUILD_ROOT)/lane/final/ckb_lane.v $(BUILD)/eqcheck_bad/in/base.v
	sed -f $(CASES)/ckb_lane_bad_eco_netlist.sed $(BUILD)/lane/final/ckb_lane.v \
	  > $(BUILD)/eqcheck_bad/in/eco.v
	@! cmp -s $(BUILD)/lane/final/ckb_lane.v $(BUILD)/eqcheck_bad/in/eco.v || \
	  { echo "ckb_lane_bad_eco_netlist.sed changed nothing"; exit 1; }
	@$(call eq_job,ckb_lane,$(BASE_LIBS_lane),$(BUILD)/eqcheck_bad)
	@( $(call eq_run,$(BUILD)/eqcheck_bad) ); status=$$?; \
	  grep -h "Verdict" $(BUILD)/eqcheck_bad/eqcheck.out; \
	  if [ $$status -ne 1 ]; then \
	    echo "the equivalence check ended with exit $$status on the bad case, not 1"; exit 1; fi
	@echo "the equivalence check fails the bad case as it must"

# ------------------------------------------------------------------------------
# Routed timing at both corners in both modes, and the summary of the ECO
# ------------------------------------------------------------------------------
# One session a corner, each with its own Liberty and parasitics. The base
# figures are those of the base flow's own routed reports.
routed_report = CORNER_NAME=$(3) CORNER_LIBS="$(4)" ROUTED_DB=$(BUILD)/$(1)/final/$(DESIGN_$(1)).odb \
  SPEF=$(BUILD)/$(1)/final/$(DESIGN_$(1))_$(3).spef SDC=$(ROOT)/constraints/$(DESIGN_$(1))_$(2).sdc \
  REPORT=$(BUILD)/$(1)/reports/routed_$(2)_$(3).txt \
  $(PNR_CMD) $(ROOT)/flow/common/report_routed.tcl > $(BUILD)/$(1)/routed_$(2)_$(3).log 2>&1

slack_row = awk -v label="$(1) $(2)" '/^setup wns/ { setup = $$3 " " $$6 } /^hold  wns/ { hold = $$3 " " $$6 } \
  END { if (setup == "" || hold == "") exit 1; split(setup, s); split(hold, h); \
        printf "%-12s %9.1f %11.1f %9.1f %9.1f", label, s[1], s[2], h[1], h[2] }' $(3)

# The top's clock arrivals at the spine, the control domain and the lane
# clock pins, from the ECO lane's view, as in the base flow.
routed_clock = CORNER_NAME=$(1) CORNER_LIBS="$(2)" LANE_LIB=$(LANE_VIEWS)/ckb_lane_$(1).lib \
  CLOCK_DB=$(BUILD)/top/final/ckb_top.odb SPEF=$(BUILD)/top/final/ckb_top_$(1).spef \
  SDC=$(ROOT)/constraints/ckb_top_func.sdc REPORT=$(BUILD)/top/reports/routed_clock_$(1).txt \
  $(PNR_CMD) $(ROOT)/flow/top/report_clock.tcl > $(BUILD)/top/routed_clock_$(1).log 2>&1

SUMMARY_LEFS_lane = $(CELL_LEFS) $(MACRO_LEFS)
SUMMARY_LEFS_top  = $(CELL_LEFS) $(LANE_LEF)

define eco_summary
	@$(call timed,routed_report,$(call routed_report,$(1),func,slow,$(SLOW_$(1))) && \
	  $(call routed_report,$(1),func,fast,$(FAST_$(1))) && \
	  $(call routed_report,$(1),shift,slow,$(SLOW_$(1))) && \
	  $(call routed_report,$(1),shift,fast,$(FAST_$(1))) \
	  $(if $(filter top,$(1)),&& $(call routed_clock,slow,$(SLOW_top)) && $(call routed_clock,fast,$(FAST_top))))
	@{ set -e; echo "== banned instances in the base, by cell"; \
	   grep "^banned" $(BUILD)/$(1)/reports/replace.txt; \
	   grep "^replaced" $(BUILD)/$(1)/reports/replace.txt; \
	   echo "== banned instances in the ECO database"; \
	   $(PYTHON) $(ROOT)/scripts/banned_cells.py --banned $(ECO_BANNED) \
	     $(addprefix $(BUILD)/$(1)/final/$(DESIGN_$(1)).,def v); \
	   echo "== cells, base routed netlist against the ECO's"; \
	   $(PYTHON) $(ECO_SCRIPTS)/compare_cells.py --base $(BUILD_ROOT)/$(1)/final/$(DESIGN_$(1)).v \
	     --eco $(BUILD)/$(1)/final/$(DESIGN_$(1)).v --lef $(SUMMARY_LEFS_$(1)) \
	     --blocks $(MACRO_NAMES) ckb_lane; \
	   $(if $(filter lane,$(1)),echo "== utilization of base and ECO"; \
	     $(call utilization,$(BUILD_ROOT)/lane/final/ckb_lane.def) | tail -1; \
	     $(call utilization,$(BUILD)/lane/final/ckb_lane.def) | tail -1;) \
	   echo "== routed timing (ps): base, then ECO"; \
	   printf "%-12s %9s %11s %9s %9s\n" "mode corner" "setup wns" "setup tns" "hold wns" "hold tns"; \
	   for mode in func shift; do for corner in slow fast; do \
	     $(call slack_row,$$mode,$$corner,$(BUILD_ROOT)/$(1)/reports/routed_$${mode}_$${corner}.txt); \
	     echo "  base"; \
	     $(call slack_row,$$mode,$$corner,$(BUILD)/$(1)/reports/routed_$${mode}_$${corner}.txt); \
	     echo "  ECO"; done; done; \
	   echo "== clock insertion at SS (ps): base, then ECO"; \
	   $(if $(filter lane,$(1)), \
	     grep -h "^register insertion" $(BUILD_ROOT)/lane/reports/routed_func_slow.txt \
	       $(BUILD)/lane/reports/routed_func_slow.txt;, \
	     cat $(BUILD_ROOT)/top/reports/routed_clock_slow.txt $(BUILD)/top/reports/routed_clock_slow.txt \
	       | grep -E "^(corner|spine|divider|control|lane pin|core)";) \
	   echo "router violations $$(grep -c '^violation type' $(BUILD)/$(1)/reports/route_drc.rpt)"; \
	   echo "== run time"; cat $(BUILD)/$(1)/run_times.txt; \
	   awk '{ total += $$2 } END { print "total " total " s" }' $(BUILD)/$(1)/run_times.txt; \
	 } > $@.part
	@mv $@.part $@ && cat $@
endef

utilization = $(PYTHON) $(ROOT)/scripts/utilization.py $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --target $(call config_value,LANE_UTILIZATION,$(CONFIG_lane)) \
  --tolerance $(call config_value,LANE_UTILIZATION_TOLERANCE,$(CONFIG_lane))

$(BUILD)/lane/reports/eco_summary.txt: TIMES = $(BUILD)/lane/run_times.txt
$(BUILD)/top/reports/eco_summary.txt: TIMES = $(BUILD)/top/run_times.txt

# The summary is redone when its reports or this file change.
$(BUILD)/%/stamps/summary.hash: $(BUILD)/%/05_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*/05_final.odb $(ROOT)/flow/common/report_routed.tcl \
	  $(ROOT)/flow/top/report_clock.tcl $(ROOT)/tools/eco.mk

$(BUILD)/lane/reports/eco_summary.txt: $(BUILD)/lane/stamps/summary.hash $(BUILD_ROOT)/lane/reports/routed_summary.txt
	$(call eco_summary,lane)

$(BUILD)/top/reports/eco_summary.txt: $(BUILD)/top/stamps/summary.hash $(BUILD_ROOT)/top/reports/routed_summary.txt
	$(call eco_summary,top)

# ------------------------------------------------------------------------------
# Picture of the routed ECO top
# ------------------------------------------------------------------------------
# OpenROAD's viewer renders the final DEF, with the ECO lane's abstract
# standing for the lanes.
ECO_TOP_PICTURE := $(BUILD)/top/ckb_top_routed.png

.PHONY: eco-top-image
eco-top-image: $(ECO_TOP_PICTURE)

$(ECO_TOP_PICTURE): $(BUILD)/top/final/ckb_top.def $(ROOT)/flow/top/save_image.tcl
	PLACED_DEF=$< PICTURE=$(BUILD)/top/ckb_top_routed_full.png \
	  CKB_ROOT=$(ROOT) CKB_BUILD=$(BUILD) DESIGN=ckb_top TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS) $(LANE_LEF)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(ROOT)/flow/top/save_image.tcl \
	  > $(BUILD)/top/routed_image.log 2>&1
	convert $(BUILD)/top/ckb_top_routed_full.png -resize 1000x $@
