# ==============================================================================
# clear_eco.mk   Release 1.1 return payload clear on the routed top
# ==============================================================================
# make -f tools/clear_eco.mk clear-top, then clear-top-report, clear-top-synth,
# clear-equivalence and clear-equivalence-bad. The stages run on the routed
# top of the kit-update ECO with its platform, margins and lane views, and
# write build/clear/top/NN_stage.odb; stamps redo a stage when the content of
# its inputs changes.
#
# Release 1.1's top was built this way. The release copy of the RTL now
# also carries eco/queue_order_rtl.patch and the 1.0 GHz top is laid out
# anew by tools/clear_top.mk, so no target of the build or of CI calls these
# rules; they run as they stand at commit 0101782.

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk
.DEFAULT_GOAL := clear-top

CLEAR         := $(BUILD_ROOT)/clear/top
CLEAR_STAMPS  := $(CLEAR)/stamps
CLEAR_SCRIPTS := $(ROOT)/flow/clear
CLEAR_BASE    := $(BUILD)/top/final
CLEAR_TIMES   := $(CLEAR)/run_times.txt

# The kit-update top's final files come with its last stage.
$(CLEAR_BASE)/ckb_top.odb: $(BUILD)/top/05_final.odb

# Settings of the stage scripts, as in the kit-update ECO of the top
clear_env = CORNER_LIBS="$(SLOW_top)" SLOW_CORNER_LIBS="$(SLOW_top)" FAST_CORNER_LIBS="$(FAST_top)" \
  SDC=$(ROOT)/constraints/ckb_top_func.sdc SET_RC=$(ECO_RC) DONT_USE="$(ECO_DONT_USE)" \
  SETUP_MARGIN=$(SETUP_top) HOLD_MARGIN=$(HOLD_top) \
  SETUP_REPAIR_ARGS="-few_cells -skip_cell_moves -skip_placing_again $(REPAIR_top)" \
  HOLD_REPAIR_ARGS="-skip_cell_moves -skip_placing_again $(REPAIR_top)" $(LAYERS_top)
clear_run = $(clear_env) $(LAYPNR) -no_init -no_splash -threads $(1) -exit $(2)
clear_inputs = $(SLOW_top) $(FAST_top) $(ECO_RC) $(ROOT)/constraints/ckb_top_func.sdc \
  $(ECO_SCRIPTS)/changes.tcl $(LANE_LEF)

# Runs a recipe and adds its wall time to run_times.txt.
clear_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(CLEAR_TIMES); exit $$status

.PHONY: clear-top clear-top-layout clear-top-views clear-top-clean
.SECONDARY:

clear-top:        clear-top-layout clear-top-views
clear-top-layout: $(CLEAR)/05_final.odb

clear-top-clean:
	rm -rf $(CLEAR)

# ------------------------------------------------------------------------------
# 1 Clear cells inserted beside the payload flip-flops
# ------------------------------------------------------------------------------
$(CLEAR_STAMPS)/insert.hash: $(CLEAR_BASE)/ckb_top.odb FORCE
	@$(STAMP) $@ $(CLEAR_BASE)/ckb_top.odb $(SLOW_top) $(CLEAR_SCRIPTS)/insert.tcl \
	  --text '$(ECO_DONT_USE)'

$(CLEAR)/01_insert.odb: $(CLEAR_STAMPS)/insert.hash
	@mkdir -p $(@D)/reports && rm -f $(CLEAR_TIMES)
	@$(call clear_timed,insert,IN_DB=$(CLEAR_BASE)/ckb_top.odb CHANGES=$(@D)/01_insert.changes \
	  OUT_DB=$@ \
	  $(call clear_run,$(THREADS),$(CLEAR_SCRIPTS)/insert.tcl) > $(@D)/01_insert.log 2>&1)
	@grep "^insert:" $(@D)/01_insert.log

# ------------------------------------------------------------------------------
# 2 New cells legalized, every other cell locked
# ------------------------------------------------------------------------------
$(CLEAR_STAMPS)/legalize.hash: $(CLEAR)/01_insert.odb FORCE
	@$(STAMP) $@ $< $(CLEAR)/01_insert.changes $(ECO_SCRIPTS)/legalize.tcl $(ECO_SCRIPTS)/changes.tcl

$(CLEAR)/02_legalize.odb: $(CLEAR_STAMPS)/legalize.hash
	@$(call clear_timed,legalize,IN_DB=$(@D)/01_insert.odb PREVIOUS_CHANGES=$(@D)/01_insert.changes \
	  CHANGES=$(@D)/02_legalize.changes OUT_DB=$@ \
	  $(call clear_run,$(THREADS),$(ECO_SCRIPTS)/legalize.tcl) > $(@D)/02_legalize.log 2>&1)
	@grep -E "max displacement|DPL-95" $(@D)/02_legalize.log || true

# ------------------------------------------------------------------------------
# 3 Design rules, setup and hold on the placement estimates
# ------------------------------------------------------------------------------
$(CLEAR_STAMPS)/repair.hash: $(CLEAR)/02_legalize.odb FORCE
	@$(STAMP) $@ $< $(call clear_inputs) $(ECO_SCRIPTS)/repair.tcl --text '$(call clear_env)'

$(CLEAR)/03_repair.odb: $(CLEAR_STAMPS)/repair.hash
	@$(call clear_timed,repair,IN_DB=$(@D)/02_legalize.odb CHANGES=$(@D)/03_repair.changes OUT_DB=$@ \
	  $(call clear_run,$(THREADS),$(ECO_SCRIPTS)/repair.tcl) > $(@D)/03_repair.log 2>&1)
	@grep -E "^(worst slack|tns)" $(@D)/03_repair.log

# ------------------------------------------------------------------------------
# 4 Incremental route, repair on extracted routes, shift mode's hold
# ------------------------------------------------------------------------------
CLEAR_CHANGES = $(addprefix $(CLEAR)/,01_insert.changes 02_legalize.changes 03_repair.changes)

clear_route_env = IN_DB=$(CLEAR)/03_repair.odb PREVIOUS_CHANGES="$(CLEAR_CHANGES)" \
  ROUTE_EXTRA_NETS="$(EXTRA_NETS_top)" DRC_REPORT=$(CLEAR)/reports/route_drc.rpt \
  POST_ROUTE_TCL=$(HOOKS)/eco_post_route.tcl RCX_RULES=$(ECO_RCX_SS) OUT_DB=$(CLEAR)/04_route.odb
clear_shift_hold = SLOW_CORNER_LIBS="$(SLOW_top)" FAST_CORNER_LIBS="$(FAST_top)" \
  ROUTED_IN=$(CLEAR)/04_route.odb ROUTED_OUT=$(CLEAR)/04_route.odb \
  SHIFT_SDC=$(ROOT)/constraints/ckb_top_shift.sdc HOLD_MARGIN=$(HOLD_top) \
  RCX_RULES=$(ECO_RCX_SS) SET_RC=$(ECO_RC) \
  $(LAYPNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(HOOKS)/top_shift_hold.tcl

$(CLEAR_STAMPS)/route.hash: $(CLEAR)/03_repair.odb FORCE
	@$(STAMP) $@ $< $(CLEAR_CHANGES) $(call clear_inputs) $(ECO_RCX_SS) $(ECO_SCRIPTS)/route.tcl \
	  $(HOOKS)/eco_post_route.tcl $(HOOKS)/top_shift_hold.tcl \
	  $(ROOT)/constraints/ckb_top_shift.sdc --text '$(call clear_env) $(EXTRA_NETS_top)'

$(CLEAR)/04_route.odb: $(CLEAR_STAMPS)/route.hash
	@$(call clear_timed,route,$(clear_route_env) \
	  $(call clear_run,$(ROUTE_THREADS),$(ECO_SCRIPTS)/route.tcl) > $(@D)/04_route.log 2>&1 && \
	  $(clear_shift_hold) > $(@D)/04_shift_hold.log 2>&1)
	@grep -E "^route:|RCX-0910" $(@D)/04_route.log $(@D)/04_shift_hold.log

# ------------------------------------------------------------------------------
# 5 Fill, final database, DEF, netlist, GDS and parasitics a corner a file
# ------------------------------------------------------------------------------
# The flow's final report and GDS merge run on a variant of their own with
# the updated Liberty and rules, and the GDS takes the ECO lane's.
clear_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG_top) WORK_HOME=$(CLEAR)/orfs FLOW_VARIANT=clear \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(ECO_DONT_USE)" \
  WC_NLDM_LIB_FILES="$(ECO_SLOW_LIBS)" BC_NLDM_LIB_FILES="$(ECO_FAST_LIBS)" \
  TC_NLDM_LIB_FILES="$(ECO_TYPICAL_LIBS)" RCX_RULES=$(ECO_RCX_SS) \
  SYNTH_NETLIST_FILES=$(BUILD_ROOT)/top/synth/ckb_top.v \
  CKB_ROOT=$(ROOT) CKB_BUILD=$(BUILD_ROOT)/top $(ORFS_LANE_top)
CLEAR_RESULTS = $(CLEAR)/orfs/results/asap7/ckb_top/clear

$(CLEAR_STAMPS)/final.hash: $(CLEAR)/04_route.odb FORCE
	@$(STAMP) $@ $< $(call clear_inputs) $(ECO_RCX_SS) $(ECO_RCX_TT) $(ECO_RCX_FF) \
	  $(ECO_SCRIPTS)/fill.tcl $(ECO_SCRIPTS)/write_spef.tcl $(CONFIG_top) $(ORFS_GDS_top) \
	  --text '$(call clear_orfs) $(FILL_CELLS)'

$(CLEAR)/05_final.odb: $(CLEAR_STAMPS)/final.hash
	rm -rf $(CLEAR)/orfs $(CLEAR)/final && mkdir -p $(CLEAR_RESULTS) $(CLEAR)/final
	@$(call clear_timed,fill,IN_DB=$(@D)/04_route.odb FILL_CELLS="$(FILL_CELLS)" OUT_DB=$@.part \
	  FILL_DB=$(CLEAR_RESULTS)/6_1_fill.odb FILL_SDC=$(CLEAR_RESULTS)/6_1_fill.sdc \
	  $(call clear_run,$(THREADS),$(ECO_SCRIPTS)/fill.tcl) > $(@D)/05_final.log 2>&1)
	cp $(CLEAR_RESULTS)/6_1_fill.sdc $(CLEAR_RESULTS)/6_final.sdc
	@$(call clear_timed,final,$(call clear_orfs) do-6_report do-gds > $(@D)/final.log 2>&1)
	for kind in odb def v sdc gds; do \
	  cp $(CLEAR_RESULTS)/6_final.$$kind $(@D)/final/ckb_top.$$kind; done
	@$(call clear_timed,spef,CORNER_RULES="slow $(ECO_RCX_SS) typical $(ECO_RCX_TT) fast $(ECO_RCX_FF)" \
	  ROUTED_DB=$(@D)/final/ckb_top.odb SPEF_PREFIX=$(@D)/final/ckb_top \
	  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ECO_SCRIPTS)/write_spef.tcl \
	  > $(@D)/spef.log 2>&1)
	mv $@.part $@

# ------------------------------------------------------------------------------
# 6 Views of the routed top: abstract and a Liberty view a corner a session
# ------------------------------------------------------------------------------
# Written from constraints without set_driving_cell, with the ECO lane's
# view of the same corner, as the hand-off's top views are.
CLEAR_VIEWS := $(CLEAR)/views
CLEAR_VIEW_FILES := $(CLEAR_VIEWS)/ckb_top.lef $(foreach corner,slow typical fast,$(CLEAR_VIEWS)/ckb_top_$(corner).lib)

clear_view = CORNER_LIBS="$(2)" ROUTED_DB=$(CLEAR)/final/ckb_top.odb SPEF=$(CLEAR)/final/ckb_top_$(1).spef \
  SDC=$(CLEAR_VIEWS)/ckb_top_views.sdc LIBRARY_NAME=ckb_top_$(1) VIEW_LIB=$(CLEAR_VIEWS)/ckb_top_$(1).lib $(3) \
  $(PNR_CMD) $(ROOT)/flow/common/write_block_views.tcl > $(CLEAR_VIEWS)/views_$(1).log 2>&1

$(CLEAR_STAMPS)/views.hash: $(CLEAR)/05_final.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/constraints/ckb_top_func.sdc $(ROOT)/flow/common/write_block_views.tcl \
	  $(SLOW_top) $(TYPICAL_top) $(FAST_top)

clear-top-views: $(CLEAR_VIEW_FILES)

$(CLEAR_VIEW_FILES) &: $(CLEAR_STAMPS)/views.hash
	rm -rf $(CLEAR_VIEWS) && mkdir -p $(CLEAR_VIEWS)
	grep -v "^set_driving_cell" $(ROOT)/constraints/ckb_top_func.sdc > $(CLEAR_VIEWS)/ckb_top_views.sdc
	@$(call clear_timed,views,$(call clear_view,slow,$(SLOW_top),ABSTRACT_LEF=$(CLEAR_VIEWS)/ckb_top.lef) && \
	  $(call clear_view,typical,$(TYPICAL_top)) && $(call clear_view,fast,$(FAST_top)))

# ------------------------------------------------------------------------------
# Before and after: payload paths, routed timing, cells and router counts
# ------------------------------------------------------------------------------
# One session a corner. The kit-update top is read the same way, so both
# columns come from the same script.
clear_paths = CORNER_NAME=$(3) CORNER_LIBS="$(4)" ROUTED_DB=$(1)/ckb_top.odb SPEF=$(1)/ckb_top_$(3).spef \
  SDC=$(ROOT)/constraints/ckb_top_func.sdc REPORT=$(CLEAR)/reports/$(2)paths_$(3).txt \
  $(PNR_CMD) $(CLEAR_SCRIPTS)/report_paths.tcl > $(CLEAR)/$(2)paths_$(3).log 2>&1
clear_routed = CORNER_NAME=$(2) CORNER_LIBS="$(3)" ROUTED_DB=$(CLEAR)/final/ckb_top.odb \
  SPEF=$(CLEAR)/final/ckb_top_$(2).spef SDC=$(ROOT)/constraints/ckb_top_$(1).sdc \
  REPORT=$(CLEAR)/reports/routed_$(1)_$(2).txt \
  $(PNR_CMD) $(ROOT)/flow/common/report_routed.tcl > $(CLEAR)/routed_$(1)_$(2).log 2>&1
clear_path_row = awk -v label="$(1)" -v top=$(4) '$$1 == "$(2)" { printf "%-26s %10s  %s\n", label, $$$(3), top }' $(5)

.PHONY: clear-top-report

clear-top-report: $(CLEAR)/reports/clear_summary.txt

$(CLEAR_STAMPS)/report.hash: $(CLEAR)/05_final.odb FORCE
	@$(STAMP) $@ $(CLEAR)/final $(CLEAR_BASE)/ckb_top.odb $(CLEAR_SCRIPTS)/report_paths.tcl \
	  $(ROOT)/flow/common/report_routed.tcl $(ROOT)/constraints/ckb_top_func.sdc \
	  $(ROOT)/constraints/ckb_top_shift.sdc $(SLOW_top) $(FAST_top)

$(CLEAR)/reports/clear_summary.txt: $(CLEAR_STAMPS)/report.hash $(BUILD)/top/reports/eco_summary.txt
	@$(call clear_timed,report,$(call clear_paths,$(CLEAR_BASE),base_,slow,$(SLOW_top)) && \
	  $(call clear_paths,$(CLEAR_BASE),base_,fast,$(FAST_top)) && \
	  $(call clear_paths,$(CLEAR)/final,,slow,$(SLOW_top)) && \
	  $(call clear_paths,$(CLEAR)/final,,fast,$(FAST_top)) && \
	  $(call clear_routed,func,slow,$(SLOW_top)) && $(call clear_routed,func,fast,$(FAST_top)) && \
	  $(call clear_routed,shift,slow,$(SLOW_top)) && $(call clear_routed,shift,fast,$(FAST_top)))
	@{ set -e; echo "== return payload paths (ps): kit-update top, then release 1.1"; \
	   printf "%-26s %10s  %s\n" "figure" "slack" "top"; \
	   for top in base_ ""; do label=$${top:-clear_}; label=$${label%_}; label=$${label/base/kit}; \
	     $(call clear_path_row,data D setup SS,data_d,3,$$label,$(CLEAR)/reports/$${top}paths_slow.txt); \
	     $(call clear_path_row,tag/last/error D setup SS,tag_last_d,3,$$label,$(CLEAR)/reports/$${top}paths_slow.txt); \
	     $(call clear_path_row,gate enable setup SS,gate_enable,3,$$label,$(CLEAR)/reports/$${top}paths_slow.txt); \
	     $(call clear_path_row,return port setup SS,return_port,3,$$label,$(CLEAR)/reports/$${top}paths_slow.txt); \
	     $(call clear_path_row,data D hold FF,data_d,4,$$label,$(CLEAR)/reports/$${top}paths_fast.txt); \
	     $(call clear_path_row,tag/last/error D hold FF,tag_last_d,4,$$label,$(CLEAR)/reports/$${top}paths_fast.txt); \
	   done; \
	   echo "== ready_q tree"; grep -h "^ready_q tree" $(CLEAR)/reports/paths_slow.txt $(CLEAR)/reports/paths_fast.txt; \
	   echo "== banned instances"; \
	   $(PYTHON) $(ROOT)/scripts/banned_cells.py --banned $(ECO_BANNED) $(addprefix $(CLEAR)/final/ckb_top.,def v); \
	   echo "== cells, kit-update top against release 1.1"; \
	   $(PYTHON) $(ECO_SCRIPTS)/compare_cells.py --base $(CLEAR_BASE)/ckb_top.v --eco $(CLEAR)/final/ckb_top.v \
	     --lef $(SUMMARY_LEFS_top) --blocks $(MACRO_NAMES) ckb_lane; \
	   echo "== routed timing (ps): kit-update top, then release 1.1"; \
	   printf "%-12s %9s %11s %9s %9s\n" "mode corner" "setup wns" "setup tns" "hold wns" "hold tns"; \
	   for mode in func shift; do for corner in slow fast; do \
	     $(call slack_row,$$mode,$$corner,$(BUILD)/top/reports/routed_$${mode}_$${corner}.txt); echo "  kit"; \
	     $(call slack_row,$$mode,$$corner,$(CLEAR)/reports/routed_$${mode}_$${corner}.txt); echo "  1.1"; \
	   done; done; \
	   echo "router violations $$(grep -c '^violation type' $(CLEAR)/reports/route_drc.rpt)"; \
	   echo "== run time"; cat $(CLEAR_TIMES); \
	 } > $@.part
	@mv $@.part $@ && cat $@

# ------------------------------------------------------------------------------
# Synthesis of the release 1.1 RTL
# ------------------------------------------------------------------------------
# The base top's script and settings, with the kit update's libraries and
# dont-use list and the ECO lane's view. The patched RTL copy comes from
# tools/clear.mk. This netlist is the sign-off configuration's synth view.
CLEAR_RTL     := $(BUILD_ROOT)/clear/rtl
CLEAR_NETLIST := $(CLEAR)/synth/ckb_top.v
clear_synth_env = SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=0.08 \
  SYNTH_LIBS="$(ECO_SLOW_LIBS) $(LANE_VIEWS)/ckb_lane_slow.lib" SYNTH_DONT_USE="$(ECO_DONT_USE)" \
  SYNTH_SOURCES="$(CLEAR_RTL)/ckb_pkg.sv $(CLEAR_RTL)/ckb_top.sv" SYNTH_LIBRARY_DIR=$(CLEAR_RTL) \
  SYNTH_RESETS="rst_n axi_aresetn" SYNTH_BLACKBOXES=""

.PHONY: clear-top-synth clear-rtl-copy

clear-top-synth: $(CLEAR_NETLIST)

clear-rtl-copy:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

$(CLEAR_STAMPS)/synth.hash: clear-rtl-copy FORCE
	@$(STAMP) $@ $(CLEAR_RTL) $(ROOT)/constraints/ckb_top_func.sdc $(ROOT)/tools/synth.tcl \
	  $(LANE_VIEWS)/ckb_lane_slow.lib $(ECO_SLOW_LIBS) --text '$(clear_synth_env)'

$(CLEAR_NETLIST): $(CLEAR_STAMPS)/synth.hash
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call clear_timed,synth,$(clear_synth_env) $(GATESYN) $(ROOT)/tools/synth.tcl ckb_top $(@D) \
	  $(ROOT)/constraints/ckb_top_func.sdc > $(@D)/synth.log 2>&1)
	@grep -E "FLOW-04[0-9]|PROOF-001" $(@D)/synth.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# Against the release 1.1 RTL: the routed netlist and the synthesized one,
# each against a reference of the patched RTL with the lanes as boxes, as
# for the base top. Scan shift is held off and the scan outputs, which the
# RTL ties low, are taken off both sides.
EQ_LIBS_CLEAR = $(ECO_SLOW_LIBS) $(LANE_VIEWS)/ckb_lane_slow.lib

clear_ref = $(REF_CMD) --top ckb_top $(addprefix --lib ,$(EQ_LIBS_CLEAR)) --blackbox ckb_lane \
  --remove-port scan_out -o $(1)/in/ref.v -y $(CLEAR_RTL) $(CLEAR_RTL)/ckb_pkg.sv $(CLEAR_RTL)/ckb_top.sv \
  > $(1)/ref.log 2>&1
clear_rtl_job = printf "%s\n" \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'ckb_top'" \
  "verilog_design2_top: 'ckb_top'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS_CLEAR)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(1)/job.yaml
# Runs the job in folder $(1) and passes on exit $(2) alone.
clear_eq_run = start=$$(date +%s); ( cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
  echo "eqcheck $(patsubst $(CLEAR)/%,%,$(1)) $$(( $$(date +%s) - start )) s" | tee -a $(CLEAR_TIMES); \
  grep -h "Verdict" $(1)/eqcheck.out; echo "eqcheck exit $$status"; [ $$status -eq $(2) ]

# $(1) folder, $(2) netlist
define clear_rtl_check
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(CLEAR)/synth/stages $(1)/in/stages
	$(call clear_ref,$(1))
	$(PYTHON) $(ROOT)/flow/common/remove_port.py scan_out $(2) $(1)/in/net.v
	@$(call clear_rtl_job,$(1))
endef

.PHONY: clear-equivalence clear-equivalence-rtl clear-equivalence-synth clear-equivalence-release \
        clear-equivalence-bad

clear-equivalence: clear-equivalence-rtl clear-equivalence-synth clear-equivalence-release

clear-equivalence-rtl: $(CLEAR)/05_final.odb $(CLEAR_NETLIST)
	$(call clear_rtl_check,$(CLEAR)/eqcheck_rtl,$(CLEAR)/final/ckb_top.v)
	@$(call clear_eq_run,$(CLEAR)/eqcheck_rtl,0)

clear-equivalence-synth: $(CLEAR_NETLIST)
	$(call clear_rtl_check,$(CLEAR)/eqcheck_synth,$(CLEAR_NETLIST))
	@$(call clear_eq_run,$(CLEAR)/eqcheck_synth,0)

# Against release 1.0: the kit-update netlist and the release 1.1 netlist,
# register by register, with the D pins of the 1,037 payload flip-flops and
# the enables of the 8 output clock gates fed from new inputs in both. Every
# other register's next state and every output must then be the same
# function of the registers and inputs.
CLEAR_CUTS = --cut 'u_return_aligner\.gen_output\[\d+\]\.output_data\[\d+\]\$$_DFF_P_/D' --count 1024 \
  --cut 'u_return_aligner\.sp_ret_(tag\[\d+\]|last|error)\$$_DFFE_PP_/D' --count 13 \
  --cut 'u_return_aligner\.gen_output\[\d+\]\.u_gate\.u_icg/ENA' --count 8
clear_release_job = printf "%s\n" \
  "input_paths: ['in/release_1_0.v', 'in/release_1_1.v']" \
  "verilog_design1_top: 'ckb_top'" \
  "verilog_design2_top: 'ckb_top'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS_CLEAR)))]" \
  "registers: paired" \
  "clock: ['clk']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(1)/job.yaml

# $(1) folder, $(2) release 1.1 netlist
define clear_release_check
	rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) $(CLEAR_SCRIPTS)/cut_inputs.py $(CLEAR_BASE)/ckb_top.v $(1)/in/release_1_0.v $(CLEAR_CUTS)
	$(PYTHON) $(CLEAR_SCRIPTS)/cut_inputs.py $(2) $(1)/in/release_1_1.v $(CLEAR_CUTS)
	@$(call clear_release_job,$(1))
endef

clear-equivalence-release: $(CLEAR)/05_final.odb
	$(call clear_release_check,$(CLEAR)/eqcheck_release,$(CLEAR)/final/ckb_top.v)
	@$(call clear_eq_run,$(CLEAR)/eqcheck_release,0)

# Bad cases, each of which must end in exit 1: a data clear gate made an
# OR2 against the RTL, and the valid flip-flop fed from its own output
# against release 1.0.
clear-equivalence-bad: $(CLEAR)/05_final.odb $(CLEAR_NETLIST)
	rm -rf $(CLEAR)/bad && mkdir -p $(CLEAR)/bad
	sed -f $(CASES)/ckb_top_clear_bad_gate.sed $(CLEAR)/final/ckb_top.v > $(CLEAR)/bad/gate.v
	sed -f $(CASES)/ckb_top_clear_bad_valid.sed $(CLEAR)/final/ckb_top.v > $(CLEAR)/bad/valid.v
	@for case in gate valid; do ! cmp -s $(CLEAR)/final/ckb_top.v $(CLEAR)/bad/$$case.v || \
	  { echo "ckb_top_clear_bad_$$case.sed changed nothing"; exit 1; }; done
	$(call clear_rtl_check,$(CLEAR)/bad/eqcheck_rtl,$(CLEAR)/bad/gate.v)
	@$(call clear_eq_run,$(CLEAR)/bad/eqcheck_rtl,1)
	$(call clear_release_check,$(CLEAR)/bad/eqcheck_release,$(CLEAR)/bad/valid.v)
	@$(call clear_eq_run,$(CLEAR)/bad/eqcheck_release,1)
	@echo "both equivalence checks fail their bad case as they must"
