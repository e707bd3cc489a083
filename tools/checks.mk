# ==============================================================================
# checks.mk   The project's own checks beside sign-off
# ==============================================================================
# make -f tools/checks.mk checks, or checks-bad for the bad cases. Targets
# ending in -lane or -top take that level's routed views. checks-eco runs
# them on the kit-update ECO's databases, checks-clear on the 1.0 GHz
# product's lane and top, checks-fast on the 1.1 GHz grade, and
# checks-lanes6 on the six-lane derivative.

CHECKS_MAKE := $(lastword $(MAKEFILE_LIST))
LEVEL := $(if $(filter eco clear fast lanes6,$(VARIANT)),checks_$(VARIANT),checks)
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SCRIPTS     := $(ROOT)/scripts
CASES       := $(ROOT)/tests/cases
LANE_FINAL  := $(BUILD_ROOT)/lane/final
TOP_FINAL   := $(BUILD_ROOT)/top/final
LANE_CHAINS := $(BUILD_ROOT)/lane/scan_chains.json
TOP_CHAINS  := $(BUILD_ROOT)/top/scan_chains.json

# Kit-update platform and the ECO's routed databases
ECO_PLATFORM    ?= $(BUILD_ROOT)/eco/platform
ECO_BANNED      := $(ECO_PLATFORM)/banned.txt
ECO_LANE_FINAL  ?= $(BUILD_ROOT)/eco/lane/final
ECO_TOP_FINAL   ?= $(BUILD_ROOT)/eco/top/final
ECO_LANE_CHAINS ?= $(LANE_CHAINS)
ECO_TOP_CHAINS  ?= $(TOP_CHAINS)

# VARIANT=eco takes every check to the ECO's databases, the derived Liberty
# and the parasitics that the ECO flow wrote with the derived rules.
FLAT_LIB_DIR := $(LIB_DIR)
ifeq ($(VARIANT),eco)
LANE_FINAL   := $(ECO_LANE_FINAL)
TOP_FINAL    := $(ECO_TOP_FINAL)
LANE_CHAINS  := $(ECO_LANE_CHAINS)
TOP_CHAINS   := $(ECO_TOP_CHAINS)
FLAT_LIB_DIR := $(ECO_PLATFORM)/lib
endif

# VARIANT=clear takes the top checks to the 1.0 GHz product's top, which
# places its own lane eight times.
CLEAR_TOP_FINAL  ?= $(BUILD_ROOT)/clear/top/final
CLEAR_LANE_FINAL ?= $(BUILD_ROOT)/clear/lane/final
TOP_SPEF = $(TOP_FINAL)/ckb_top.spef
ifeq ($(VARIANT),clear)
LANE_FINAL     := $(CLEAR_LANE_FINAL)
LANE_CHAINS    := $(BUILD_ROOT)/clear/lane/scan_chains.json
ECO_LANE_FINAL := $(CLEAR_LANE_FINAL)
TOP_FINAL     := $(CLEAR_TOP_FINAL)
TOP_CHAINS    := $(BUILD_ROOT)/clear/top/scan_chains.json
ECO_TOP_FINAL := $(CLEAR_TOP_FINAL)
FLAT_LIB_DIR  := $(ECO_PLATFORM)/lib
endif

# VARIANT=fast takes every check to the 1.1 GHz grade's databases, the
# derived Liberty and the grade's constraints.
ifeq ($(VARIANT),fast)
LANE_FINAL     := $(BUILD_ROOT)/fast/lane/final
TOP_FINAL      := $(BUILD_ROOT)/fast/top/eco/final
LANE_CHAINS    := $(BUILD_ROOT)/fast/lane/scan_chains.json
TOP_CHAINS     := $(BUILD_ROOT)/fast/top/scan_chains.json
ECO_LANE_FINAL := $(LANE_FINAL)
ECO_TOP_FINAL  := $(TOP_FINAL)
FLAT_LIB_DIR   := $(ECO_PLATFORM)/lib
FLAT_SDC_lane_func  := $(ROOT)/constraints/ckb_lane_fast_func.sdc
FLAT_SDC_lane_shift := $(ROOT)/constraints/ckb_lane_fast_shift.sdc
FLAT_SDC_top_func   := $(ROOT)/constraints/ckb_top_fast_func.sdc
endif

# VARIANT=lanes6 takes the top checks to the six-lane derivative, which
# places the 1.0 GHz product's lane six times. Its flat sessions read the top's and
# the lane's parasitics of their own corner, and the four-state testbench
# is built with the six-lane package, so that its scan ports are the
# derivative's 28.
LANES6_BUILD ?= $(BUILD_ROOT)/lanes6
ifeq ($(VARIANT),lanes6)
LANE_FINAL     := $(CLEAR_LANE_FINAL)
LANE_CHAINS    := $(BUILD_ROOT)/clear/lane/scan_chains.json
ECO_LANE_FINAL := $(CLEAR_LANE_FINAL)
TOP_FINAL     := $(LANES6_BUILD)/eco/final
TOP_CHAINS    := $(LANES6_BUILD)/top/scan_chains.json
ECO_TOP_FINAL := $(TOP_FINAL)
FLAT_LIB_DIR  := $(ECO_PLATFORM)/lib
RESET_PACKAGE := $(LANES6_BUILD)/rtl/ckb_pkg.sv
# flat_run's third argument, the corner, is in scope where these expand
TOP_SPEF       = $(TOP_FINAL)/ckb_top_$(3).spef
LANE_SPEF      = $(LANE_FINAL)/ckb_lane_$(3).spef
FLOORPLAN_RECORD := $(LANES6_BUILD)/top/floorplan/floorplan.json
FLOORPLAN_PINS   := $(ROOT)/flow/lanes6/ckb_top.pins
FLOORPLAN_CONFIG := $(ROOT)/flow/lanes6/top.mk
FLOORPLAN_LANES  := 6
FLOORPLAN_LIMITS := --max-die-area 91200 --spine-density 55 65
endif
FLAT_SDC_lane_func  ?= $(ROOT)/constraints/ckb_lane_func.sdc
FLAT_SDC_lane_shift ?= $(ROOT)/constraints/ckb_lane_shift.sdc
FLAT_SDC_top_func   ?= $(ROOT)/constraints/ckb_top_func.sdc
FLAT_SDC_top_shift  ?= $(ROOT)/constraints/ckb_top_shift.sdc

SIM_TIMEOUT  := 900
FLAT_TIMEOUT := 1800

# Every target reports on its own, so none is a file. The -lane and -top
# targets are pattern rules, which make skips for phony targets.
.PHONY: checks checks-bad checks-reset checks-utilization \
        checks-scan-bad checks-reset-bad checks-reset-old checks-vt-bad checks-utilization-bad \
        checks-reset-clear checks-reset-clear-bad clear-rtl \
        checks-insertion-bad checks-timing-bad checks-eco checks-banned checks-banned-bad \
        checks-platform-bad checks-reset-netlist checks-reset-netlist-bad checks-clear \
        checks-reset-netlist-clear checks-reset-netlist-clear-bad checks-fast \
        checks-lanes6 checks-lanes6-bad checks-top-floorplan checks-top-floorplan-bad \
        checks-reset-netlist-payload-bad

checks: checks-scan-lane checks-scan-top checks-reset checks-vt-lane checks-vt-top \
        checks-utilization checks-insertion-top checks-timing-top

checks-bad: checks-scan-bad checks-reset-bad checks-reset-old checks-vt-bad checks-utilization-bad \
            checks-insertion-bad checks-timing-bad checks-banned-bad checks-platform-bad \
            checks-reset-netlist-bad checks-reset-clear-bad checks-reset-netlist-clear-bad

# The RTL is not changed by the ECO, so its reset is simulated on the netlists.
ECO_CHECKS := checks-banned checks-scan-lane checks-scan-top checks-reset-netlist checks-vt-lane \
              checks-vt-top checks-utilization checks-insertion-top checks-timing-top

checks-eco:
	$(MAKE) --no-print-directory -f $(CHECKS_MAKE) VARIANT=eco $(ECO_CHECKS)

# Both levels of the 1.0 GHz product are laid out on the release RTL, so every
# check of the ECO runs, the reset check on the netlists with the return
# payload at 0.
CLEAR_CHECKS := checks-banned checks-scan-lane checks-scan-top checks-reset-netlist-clear \
                checks-vt-lane checks-vt-top checks-utilization checks-insertion-top checks-timing-top

checks-clear:
	$(MAKE) --no-print-directory -f $(CHECKS_MAKE) VARIANT=clear $(CLEAR_CHECKS)

# The 1.1 GHz grade: both levels are new, on release 1.1's RTL, so every
# check of the ECO runs, the reset check with the return payload at 0.
FAST_CHECKS := checks-banned checks-scan-lane checks-scan-top checks-reset-netlist-clear \
               checks-vt-lane checks-vt-top checks-utilization checks-insertion-top checks-timing-top

checks-fast:
	$(MAKE) --no-print-directory -f $(CHECKS_MAKE) VARIANT=fast $(FAST_CHECKS)

# The six-lane derivative: a new top on the release RTL around the 1.0 GHz
# product's lane, whose own checks run in checks-clear, so the top's checks
# run with its floorplan check, the reset check with the return payload at 0. They read the top
# after its closing ECO, which writes the parasitics of each corner. Every check runs on past a
# failed one, so one call reports them all, and the target then fails.
LANES6_CHECKS := checks-banned checks-scan-top checks-reset-netlist-clear checks-vt-top \
                 checks-insertion-top checks-timing-top checks-top-floorplan

checks-lanes6:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/lanes6.mk lanes6-eco
	$(MAKE) --no-print-directory -k -f $(CHECKS_MAKE) VARIANT=lanes6 $(LANES6_CHECKS)

# The derivative's own bad cases, each an edit of its routed top
LANES6_BAD := checks-top-floorplan-bad checks-reset-netlist-bad checks-reset-netlist-payload-bad

checks-lanes6-bad:
	$(MAKE) --no-print-directory -f $(CHECKS_MAKE) VARIANT=lanes6 $(LANES6_BAD)

level_only = $(if $(filter $(1),lane top),,$(error $(2) takes lane or top, not $(1)))

# A bad case must fail, with the fault named in the given line.
define expect_failure
	@if { $(1); } > $(2) 2>&1; then cat $(2); echo "$(3) passed the bad case"; exit 1; fi
	@cat $(2)
	@grep -q -E "$(4)" $(2) || { echo "$(3) failed the bad case without naming its fault"; exit 1; }
	@echo "$(3) fails the bad case as it must"
endef

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
# The kit's cell models, and its empty ones of the tap, fill and decap cells,
# come in one threshold flavour. The netlists use three, so a run-time copy
# renames them.
CELL_MODELS  := $(BUILD)/models/asap7_cells.v
MACRO_MODELS := $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_256x32.sv
SCAN_SIM     := timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(THREADS) \
                --build-threads $(THREADS) --top scan_shift_tb

$(CELL_MODELS):
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v \
	    $(PLATFORM_DIR)/verilog/stdcell/empty.v; \
	done > $@

SCAN_NETLIST_lane = $(LANE_FINAL)/ckb_lane.v
SCAN_NETLIST_top  = $(TOP_FINAL)/ckb_top.v
SCAN_BLOCKS_top   = $(LANE_FINAL)/ckb_lane.v
SCAN_CHAINS_lane  = $(LANE_CHAINS)
SCAN_CHAINS_top   = $(TOP_CHAINS)

# level, level netlist, work folder
scan_shift = $(PYTHON) $(SCRIPTS)/scan_shift.py $(1) --netlist $(2) \
  --chains $(SCAN_CHAINS_$(1)) --lane-chains $(LANE_CHAINS) \
  --sources $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_BLOCKS_$(1)) $(2) \
  --testbench $(SCRIPTS)/scan_shift_tb.sv --simulator "$(SCAN_SIM)" --work $(3)

checks-scan-%: $(CELL_MODELS)
	$(call level_only,$*,checks-scan)
	$(call scan_shift,$*,$(SCAN_NETLIST_$*),$(BUILD)/scan_$*) | tee $(BUILD)/scan_$*.txt

# Lane netlist with one link cut
checks-scan-bad: $(CELL_MODELS)
	@rm -rf $(BUILD)/scan_bad && mkdir -p $(BUILD)/scan_bad
	sed -f $(CASES)/ckb_lane_bad_scan_link.sed $(LANE_FINAL)/ckb_lane.v > $(BUILD)/scan_bad/ckb_lane.v
	@! cmp -s $(LANE_FINAL)/ckb_lane.v $(BUILD)/scan_bad/ckb_lane.v || \
	  { echo "ckb_lane_bad_scan_link.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call scan_shift,lane,$(BUILD)/scan_bad/ckb_lane.v,$(BUILD)/scan_bad),\
	  $(BUILD)/scan_bad.txt,scan shift,^FAIL ckb_lane chain)

# ------------------------------------------------------------------------------
# Control outputs after reset, in four states
# ------------------------------------------------------------------------------
# The RTL and models that the testbench uses, from its file list
RTL_LIST     = $(shell grep -E '^(rtl|sim)/' $(ROOT)/tb/files.f)
RESET_SIM    := timeout $(SIM_TIMEOUT) $(POPPY) sim --threads 1 --top reset_x_tb

# simulator, sources, log
reset_x_with = $(1) $(2) $(SCRIPTS)/reset_x_tb.sv > $(3) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)" $(3); \
  [ $$status -eq 0 ] && grep -q "^PASS reset four-state" $(3)

# sources, log
reset_x = $(call reset_x_with,$(RESET_SIM),$(1),$(2))

checks-reset:
	@mkdir -p $(BUILD)/reset
	@$(call reset_x,$(addprefix $(ROOT)/,$(RTL_LIST)),$(BUILD)/reset/reset.log) || \
	  { echo "FAIL checks-reset, see $(BUILD)/reset/reset.log"; exit 1; }

# The same testbench on the routed netlists of both levels, with the kit's
# cell models
RESET_NETLIST_SIM := timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(THREADS) \
                     --build-threads $(THREADS) --top reset_x_tb
RESET_PACKAGE ?= $(ROOT)/rtl/ckb_pkg.sv
reset_netlist = $(RESET_PACKAGE) $(CELL_MODELS) $(MACRO_MODELS) $(LANE_FINAL)/ckb_lane.v $(1)

checks-reset-netlist: $(CELL_MODELS)
	@mkdir -p $(BUILD)/reset_netlist
	@$(call reset_x_with,$(RESET_NETLIST_SIM),$(call reset_netlist,$(TOP_FINAL)/ckb_top.v),\
	  $(BUILD)/reset_netlist/reset.log) || \
	  { echo "FAIL checks-reset-netlist, see $(BUILD)/reset_netlist/reset.log"; exit 1; }

checks-reset-netlist-clear: $(CELL_MODELS)
	@mkdir -p $(BUILD)/reset_netlist_clear
	@$(call reset_x_with,$(RESET_NETLIST_SIM) +payload_clear,$(call reset_netlist,$(TOP_FINAL)/ckb_top.v),\
	  $(BUILD)/reset_netlist_clear/reset.log) && grep -q "^PASS reset payload" $(BUILD)/reset_netlist_clear/reset.log || \
	  { echo "FAIL checks-reset-netlist-clear, see $(BUILD)/reset_netlist_clear/reset.log"; exit 1; }

# Release 1.0's routed top, which holds the payload, is the bad case
checks-reset-netlist-clear-bad: $(CELL_MODELS)
	@rm -rf $(BUILD)/reset_netlist_clear_bad && mkdir -p $(BUILD)/reset_netlist_clear_bad
	$(call expect_failure,$(call reset_x_with,$(RESET_NETLIST_SIM) +payload_clear,\
	  $(call reset_netlist,$(BUILD_ROOT)/eco/top/final/ckb_top.v),$(BUILD)/reset_netlist_clear_bad/reset.log) && \
	  grep -q "^PASS reset payload" $(BUILD)/reset_netlist_clear_bad/reset.log,\
	  $(BUILD)/reset_netlist_clear_bad.txt,reset payload clear on the netlists,^FAIL sp_ret_)

# Top netlist with sp_ret_tag[0] cut from its driver: the control outputs
# reset, and the payload check alone must fail
checks-reset-netlist-payload-bad: $(CELL_MODELS)
	@rm -rf $(BUILD)/reset_netlist_payload_bad && mkdir -p $(BUILD)/reset_netlist_payload_bad
	sed -f $(CASES)/ckb_top_lanes6_bad_payload.sed $(TOP_FINAL)/ckb_top.v \
	  > $(BUILD)/reset_netlist_payload_bad/ckb_top.v
	@! cmp -s $(TOP_FINAL)/ckb_top.v $(BUILD)/reset_netlist_payload_bad/ckb_top.v || \
	  { echo "ckb_top_lanes6_bad_payload.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call reset_x_with,$(RESET_NETLIST_SIM) +payload_clear,\
	  $(call reset_netlist,$(BUILD)/reset_netlist_payload_bad/ckb_top.v),\
	  $(BUILD)/reset_netlist_payload_bad/reset.log) && \
	  grep -q "^PASS reset payload" $(BUILD)/reset_netlist_payload_bad/reset.log,\
	  $(BUILD)/reset_netlist_payload_bad.txt,reset payload clear on the netlists,^FAIL sp_ret_tag not 0)
	@grep -q "^PASS reset four-state" $(BUILD)/reset_netlist_payload_bad.txt || \
	  { echo "the payload case also failed the control outputs"; exit 1; }

# Top netlist with axi_awready cut from its driver, so the output floats
checks-reset-netlist-bad: $(CELL_MODELS)
	@rm -rf $(BUILD)/reset_netlist_bad && mkdir -p $(BUILD)/reset_netlist_bad
	sed -f $(CASES)/ckb_top_bad_reset_output.sed $(TOP_FINAL)/ckb_top.v \
	  > $(BUILD)/reset_netlist_bad/ckb_top.v
	@! cmp -s $(TOP_FINAL)/ckb_top.v $(BUILD)/reset_netlist_bad/ckb_top.v || \
	  { echo "ckb_top_bad_reset_output.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call reset_x_with,$(RESET_NETLIST_SIM),\
	  $(call reset_netlist,$(BUILD)/reset_netlist_bad/ckb_top.v),$(BUILD)/reset_netlist_bad/reset.log),\
	  $(BUILD)/reset_netlist_bad.txt,reset four-state on the netlists,^FAIL axi_awready unknown from cycle 0)

# RTL copy with the write ready left out of reset, which then stays unknown
# to the end of the window
checks-reset-bad:
	@rm -rf $(BUILD)/reset_bad && mkdir -p $(BUILD)/reset_bad
	cp -r $(ROOT)/rtl $(ROOT)/sim $(BUILD)/reset_bad/
	cd $(BUILD)/reset_bad && patch -p1 --no-backup-if-mismatch < $(CASES)/ckb_top_bad_reset_ready.patch
	$(call expect_failure,$(call reset_x,$(addprefix $(BUILD)/reset_bad/,$(RTL_LIST)),\
	  $(BUILD)/reset_bad/reset.log),$(BUILD)/reset_bad.txt,reset four-state,^FAIL axi_awready.* to cycle 63)

# RTL copy with the control clock sequence of the first top-level RTL, under
# which the AXI4-Lite readies and valids stay unknown for 4 cycles
checks-reset-old:
	@rm -rf $(BUILD)/reset_old && mkdir -p $(BUILD)/reset_old
	cp -r $(ROOT)/rtl $(ROOT)/sim $(BUILD)/reset_old/
	cd $(BUILD)/reset_old && patch -p1 --no-backup-if-mismatch < $(CASES)/ckb_top_bad_reset_divider.patch
	$(call expect_failure,$(call reset_x,$(addprefix $(BUILD)/reset_old/,$(RTL_LIST)),\
	  $(BUILD)/reset_old/reset.log),$(BUILD)/reset_old.txt,reset four-state,^FAIL axi_awready.* to cycle 3 after)

# ------------------------------------------------------------------------------
# Return payload after reset, release 1.1
# ------------------------------------------------------------------------------
# With +payload_clear the testbench also requires sp_ret_data, sp_ret_tag,
# sp_ret_last and sp_ret_error to read 0 in every cycle of its window. The
# release 1.1 RTL copy must pass, and the release 1.0 RTL is the bad case.
CLEAR_RTL_LIST = $(patsubst rtl/%,$(BUILD_ROOT)/clear/rtl/%,$(RTL_LIST))
RESET_CLEAR_SIM := $(RESET_SIM) +payload_clear

# sources, log
reset_clear = $(call reset_x_with,$(RESET_CLEAR_SIM),$(1),$(2)) && grep -q "^PASS reset payload" $(2)

clear-rtl:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

checks-reset-clear: clear-rtl
	@mkdir -p $(BUILD)/reset_clear
	@$(call reset_clear,$(CLEAR_RTL_LIST),$(BUILD)/reset_clear/reset.log) || \
	  { echo "FAIL checks-reset-clear, see $(BUILD)/reset_clear/reset.log"; exit 1; }

checks-reset-clear-bad:
	@rm -rf $(BUILD)/reset_clear_bad && mkdir -p $(BUILD)/reset_clear_bad
	$(call expect_failure,$(call reset_clear,$(addprefix $(ROOT)/,$(RTL_LIST)),\
	  $(BUILD)/reset_clear_bad/reset.log),$(BUILD)/reset_clear_bad.txt,reset payload clear,^FAIL sp_ret_tag not 0)

# ------------------------------------------------------------------------------
# SLVT share of the cells
# ------------------------------------------------------------------------------
VT_LEFS     = $(CELL_LEFS) $(MACRO_LEFS)
VT_ARGS_lane = $(LANE_FINAL)/ckb_lane.v
VT_ARGS_top  = $(TOP_FINAL)/ckb_top.v --block ckb_lane=$(LANE_FINAL)/ckb_lane.v

checks-vt-%:
	$(call level_only,$*,checks-vt)
	@mkdir -p $(BUILD)
	$(PYTHON) $(SCRIPTS)/vt_share.py $(VT_ARGS_$*) --lef $(VT_LEFS) --limit $(SLVT_LIMIT) \
	  | tee $(BUILD)/vt_$*.txt

checks-vt-bad:
	@mkdir -p $(BUILD)
	$(call expect_failure,$(PYTHON) $(SCRIPTS)/vt_share.py $(CASES)/ckb_lane_bad_vt.v \
	  --lef $(VT_LEFS) --limit $(SLVT_LIMIT),$(BUILD)/vt_bad.txt,SLVT share,^FAIL SLVT share 37.5 %)

# ------------------------------------------------------------------------------
# Utilization of the routed lane
# ------------------------------------------------------------------------------
# The specification's 52% within two points
UTILIZATION           := 52
UTILIZATION_TOLERANCE := 2

utilization = $(PYTHON) $(SCRIPTS)/utilization.py $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --target $(UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE)

checks-utilization:
	@mkdir -p $(BUILD)
	$(call utilization,$(LANE_FINAL)/ckb_lane.def) | tee $(BUILD)/utilization.txt

checks-utilization-bad:
	@mkdir -p $(BUILD)
	$(call expect_failure,$(call utilization,$(CASES)/ckb_lane_bad_utilization.def),\
	  $(BUILD)/utilization_bad.txt,utilization,^FAIL utilization 68.7 %)

# ------------------------------------------------------------------------------
# Flat clock insertion and timing across the hierarchy
# ------------------------------------------------------------------------------
# One corner a session. The SRAM macros have a typical view only, which
# stands in at both corners.
corner_libs = $(foreach vt,LVT SLVT, \
                $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)
FLAT_LIBS_slow = $(call corner_libs,SS)
FLAT_LIBS_fast = $(call corner_libs,FF)

# The lane alone, and the top with the lane's netlist and parasitics under
# each of its instances
LANE_SPEF ?= $(LANE_FINAL)/ckb_lane.spef
FLAT_lane = FLAT_TOP=ckb_lane FLAT_NETLISTS="$(LANE_FINAL)/ckb_lane.v" \
            FLAT_SPEF=$(LANE_SPEF) FLAT_BLOCK_SPEFS=""
FLAT_top  = FLAT_TOP=ckb_top FLAT_NETLISTS="$(LANE_FINAL)/ckb_lane.v $(TOP_FINAL)/ckb_top.v" \
            FLAT_SPEF=$(TOP_SPEF) FLAT_BLOCK_SPEFS="ckb_lane $(LANE_SPEF)"

# Insertion limits in ps: 595 to any core flip-flop, 714 through the divider,
# 100 of skew in each domain
DOMAINS_lane = clk 595 100
DOMAINS_top  = clk 595 100 clk_ctrl 714 100

# level, mode, corner, report folder, extra Tcl
flat_run = $(FLAT_$(1)) FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_MACROS="$(MACRO_NAMES)" \
  FLAT_SDC=$(FLAT_SDC_$(1)_$(2)) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_DOMAINS="$(DOMAINS_$(1))" FLAT_REPORT_DIR=$(4) FLAT_EXTRA=$(5) \
  timeout $(FLAT_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Insertion at the slow corner in function mode, where the divider runs
insertion = $(call flat_run,$(1),func,slow,$(2),$(3)) $(SCRIPTS)/clock_insertion.tcl > $(2).log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|bad case)|registers|earliest|latest" $(2).log; \
  [ $$status -eq 0 ] && grep -q "^PASS clock insertion" $(2).log

checks-insertion-%:
	$(call level_only,$*,checks-insertion)
	@rm -rf $(BUILD)/insertion_$* && mkdir -p $(BUILD)/insertion_$*
	@$(call insertion,$*,$(BUILD)/insertion_$*/slow_func,) || \
	  { echo "FAIL checks-insertion-$*, see $(BUILD)/insertion_$*"; exit 1; }

# Setup and hold in every mode at both corners
timing = $(call flat_run,$(1),$(2),$(3),$(4),$(5)) $(SCRIPTS)/flat_timing.tcl > $(4).log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|bad case)| wns " $(4).log; \
  [ $$status -eq 0 ] && grep -q "^PASS flat timing" $(4).log

checks-timing-%:
	$(call level_only,$*,checks-timing)
	@rm -rf $(BUILD)/timing_$* && mkdir -p $(BUILD)/timing_$*
	@faults=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  { $(call timing,$*,$(mode),$(corner),$(BUILD)/timing_$*/$(mode)_$(corner),); } || faults=$$((faults + 1));)) \
	if [ $$faults -ne 0 ]; then echo "FAIL flat timing $*: $$faults of 4 sessions, see $(BUILD)/timing_$*"; \
	  exit 1; fi; \
	echo "PASS flat timing $*: 4 sessions"

# The speed grade's headroom paths timed flat at SS in function mode
checks-paths-%:
	$(call level_only,$*,checks-paths)
	@mkdir -p $(BUILD)
	FLAT_LOAD=$(SCRIPTS)/flat_load.tcl PATHS_LEVEL=$* CORNER_NAME=slow REPORT=$(BUILD)/paths_$*.txt \
	  $(call flat_run,$*,func,slow,$(BUILD),) $(ROOT)/flow/fast/report_paths.tcl > $(BUILD)/paths_$*.log 2>&1 || \
	  { tail -5 $(BUILD)/paths_$*.log; exit 1; }
	@sed -n '1,/^worst hold/p' $(BUILD)/paths_$*.txt

# The routed lane with one clock leaf buffer swapped for a delay cell
LEAF_CASE := $(CASES)/ckb_lane_bad_clock_leaf.tcl

checks-insertion-bad:
	@rm -rf $(BUILD)/insertion_bad && mkdir -p $(BUILD)/insertion_bad
	$(call expect_failure,$(call insertion,lane,$(BUILD)/insertion_bad/slow_func,$(LEAF_CASE)),\
	  $(BUILD)/insertion_bad.txt,clock insertion,^FAIL clk skew)

checks-timing-bad:
	@rm -rf $(BUILD)/timing_bad && mkdir -p $(BUILD)/timing_bad
	$(call expect_failure,$(call timing,lane,func,slow,$(BUILD)/timing_bad/func_slow,$(LEAF_CASE)),\
	  $(BUILD)/timing_bad.txt,flat timing,^FAIL func slow (setup|hold) slack)

# ------------------------------------------------------------------------------
# Banned cells of the kit update
# ------------------------------------------------------------------------------
$(ECO_BANNED): $(ROOT)/flow/eco/platform.py
	@mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/flow/eco/platform.py --out $(ECO_PLATFORM) > $(BUILD)/platform.log || \
	  { tail -5 $(BUILD)/platform.log; exit 1; }
	@tail -1 $(BUILD)/platform.log

banned_cells = $(PYTHON) $(SCRIPTS)/banned_cells.py --banned $(ECO_BANNED) $(1)

checks-banned: $(ECO_BANNED)
	@mkdir -p $(BUILD)
	$(call banned_cells,$(addprefix $(ECO_LANE_FINAL)/ckb_lane.,def v) \
	  $(addprefix $(ECO_TOP_FINAL)/ckb_top.,def v)) | tee $(BUILD)/banned.txt

checks-banned-bad: $(ECO_BANNED)
	@mkdir -p $(BUILD)
	$(call expect_failure,$(call banned_cells,$(CASES)/ckb_lane_bad_banned.def),\
	  $(BUILD)/banned_bad.txt,banned cells,^FAIL banned cells: 2 instances)

# A family that the kit lacks must stop the derivation
checks-platform-bad:
	@mkdir -p $(BUILD)
	$(call expect_failure,$(PYTHON) $(ROOT)/flow/eco/platform.py --out $(BUILD)/platform_bad \
	  --families $(CASES)/ckb_bad_banned_families.txt,\
	  $(BUILD)/platform_bad.txt,platform derivation,^FAIL platform: family AOI41 has no cell in the kit)

# ------------------------------------------------------------------------------
# Top floorplan against its record and targets
# ------------------------------------------------------------------------------
# Pin edges and order, lane places and channels, die area, spine density and
# routing layers of the routed top. The eight-lane tops have no die area
# bound and no spine band, so those two are measured only.
FLOORPLAN_DEF    ?= $(TOP_FINAL)/ckb_top.def
FLOORPLAN_RECORD ?= $(BUILD_ROOT)/$(if $(filter fast,$(VARIANT)),fast/top,top)/floorplan/floorplan.json
FLOORPLAN_PINS   ?= $(ROOT)/flow/top/ckb_top.pins
FLOORPLAN_CONFIG ?= $(ROOT)/flow/top/config.mk
FLOORPLAN_LANES  ?= 8
FLOORPLAN_LANE_LEF ?= $(if $(VARIANT),$(abspath $(LANE_FINAL)/../views),$(BUILD_ROOT)/lane/abstract)/ckb_lane.lef

top_floorplan = $(PYTHON) $(SCRIPTS)/check_top_floorplan.py --def $(1) --floorplan $(FLOORPLAN_RECORD) \
  --pins $(FLOORPLAN_PINS) --config $(FLOORPLAN_CONFIG) --lef $(CELL_LEFS) $(FLOORPLAN_LANE_LEF) \
  --lanes $(FLOORPLAN_LANES) $(FLOORPLAN_LIMITS)

checks-top-floorplan:
	@mkdir -p $(BUILD)
	$(call top_floorplan,$(FLOORPLAN_DEF)) | tee $(BUILD)/top_floorplan.txt

# The top DEF with two neighbouring spill pins swapped, and with lane 3 moved
# 2.16 um east, which also widens its channel past 12 um
floorplan_case = sed -f $(CASES)/ckb_top_lanes6_bad_$(1).sed $(FLOORPLAN_DEF) > $(BUILD)/floorplan_bad/$(1).def && \
  ! cmp -s $(FLOORPLAN_DEF) $(BUILD)/floorplan_bad/$(1).def || \
  { echo "ckb_top_lanes6_bad_$(1).sed changed nothing"; exit 1; }

checks-top-floorplan-bad:
	@rm -rf $(BUILD)/floorplan_bad && mkdir -p $(BUILD)/floorplan_bad
	$(call floorplan_case,pin_swap)
	$(call expect_failure,$(call top_floorplan,$(BUILD)/floorplan_bad/pin_swap.def),\
	  $(BUILD)/floorplan_bad/pin_swap.txt,top floorplan,^FAIL pin_order: 2 of [0-9]+ north pins out of order)
	$(call floorplan_case,lane_move)
	$(call expect_failure,$(call top_floorplan,$(BUILD)/floorplan_bad/lane_move.def),\
	  $(BUILD)/floorplan_bad/lane_move.txt,top floorplan,^(FAIL|    ) lane_place: lane 3 is at 120.960 2.160)
	@grep -E "^(FAIL|    ) channel: 12.960 um between" $(BUILD)/floorplan_bad/lane_move.txt > /dev/null || \
	  { echo "top floorplan missed the widened channel"; exit 1; }
