# ==============================================================================
# Makefile   Build, simulation, layout and sign-off targets
# ==============================================================================
# The tools' own commands live in tools/*.mk; this file names the steps.

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      := python3
SIGNOFF     := signoff
LEVEL_MAKE  := $(MAKE) --no-print-directory -f

.PHONY: help lint cases cases-check vt-swap-cases model-test model sim lane-% top-% checks checks-% fast fast-% lanes6 lanes6-% lockstep \
        bench early ci signoff release signoff-status drc-draws drc-record drc-record-bad eco handoff handoff-eco handoff-fast handoff-lanes6 integration-pins integration-pins-check \
        integration-pins-bad clean

help:
	@echo "lint        lint every RTL file"
	@echo "model-test  reference model self-test"
	@echo "cases       regenerate tests/cases from the reference model"
	@echo "sim         every testbench run in the simulator"
	@echo "model       protocol models (outside CI)"
	@echo "lane-place  lane from RTL to global placement (also lane-synth, lane-ci, ...)"
	@echo "top-place   top from RTL to global placement (also top-synth, top-ci, ...)"
	@echo "bench       sign-off's lock, design, bench and mutants checks at both levels"
	@echo "early       sign-off's early checks at both levels"
	@echo "checks      the project's own checks beside sign-off (checks-bad: their bad inputs)"
	@echo "clear-rtl   the release RTL copy with every patch of eco/ (also clear-lane, clear-top, clear-sim, ...)"
	@echo "ci          everything that CI runs"
	@echo "fast        the 1.1 GHz grade of both levels to GDS (also fast-lane-place, fast-top-final, ...)"
	@echo "lanes6      the six-lane derivative's top to GDS (also lanes6-top-place, lanes6-sim, ...)"
	@echo "lockstep    the six-lane RTL against its copy without the rotated selects, and two faults"
	@echo "signoff     every level, the ECOs and the 1.1 GHz grade through sign-off"
	@echo "eco         kit-update ECO of both levels (eco-lane, eco-top)"
	@echo "release     sign-off's release bars on the delivered levels of both grades"
	@echo "handoff     both levels' views for integration into build/handoff (handoff-eco: release 1.0.1's top)"
	@echo "handoff-fast  the same for the 1.1 GHz grade into build/handoff_fast"
	@echo "handoff-lanes6  the same for the six-lane derivative into build/handoff_lanes6"
	@echo "integration-pins  regenerate the pin table of the integration notes"

build:
	mkdir -p build

# ------------------------------------------------------------------------------
# RTL and model
# ------------------------------------------------------------------------------
lint: | build
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ckb_top \
	  $$(grep -E '^(rtl|sim)/' tb/files.f)

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be exactly what the generator writes.
cases-check: | build
	rm -rf build/cases_check && mkdir -p build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x '*bad*' build/cases_check tests/cases > /dev/null || \
	  { echo "tests/cases differs from model/gen_cases.py output"; \
	    diff -rq -x '*bad*' build/cases_check tests/cases; exit 1; }

model:
	bash model/murphi/run.sh

sim: | build
	$(LEVEL_MAKE) tools/sim.mk sim

# sim-lanes6, sim-bad (the bench's bad RTL copies) and the others of sim.mk
sim-%: | build
	$(LEVEL_MAKE) tools/sim.mk $@

# ------------------------------------------------------------------------------
# Layout levels
# ------------------------------------------------------------------------------
lane-%: | build
	$(LEVEL_MAKE) tools/lane.mk $@

top-%: | build
	$(LEVEL_MAKE) tools/top.mk $@

# The project's own checks beside sign-off
checks: | build
	$(LEVEL_MAKE) tools/checks.mk checks

checks-%: | build
	$(LEVEL_MAKE) tools/checks.mk $@

# The release RTL copy, its bench, and the 1.0 GHz product's lane and top
clear-%: | build
	@case $@ in clear-top*|clear-lane*) rules=clear_top ;; clear-tb*) rules=clear_tb ;; \
	  *) rules=clear ;; esac; $(LEVEL_MAKE) tools/$$rules.mk $@

# The six-lane derivative's top, in build/lanes6, and its bench (the
# targets of tools/lanes6.mk and tools/lanes6_bench.mk)
lanes6: | build
	$(LEVEL_MAKE) tools/lanes6.mk lanes6

lanes6-%: | build
	@case $@ in lanes6-design*|lanes6-sim|lanes6-latency*) rules=lanes6_bench ;; *) rules=lanes6 ;; esac; \
	  $(LEVEL_MAKE) tools/$$rules.mk $@

# The six-lane RTL against its copy without the rotated selects patch, in
# build/lockstep
lockstep: | build
	$(LEVEL_MAKE) tools/lockstep.mk lockstep

# The 1.1 GHz grade, in build/fast
fast: | build
	$(LEVEL_MAKE) tools/fast.mk fast

fast-%: | build
	$(LEVEL_MAKE) tools/fast.mk $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
bench:
	$(LEVEL_MAKE) tools/clear_tb.mk clear-tb
	$(LEVEL_MAKE) tools/eco.mk eco-platform
	$(SIGNOFF) run signoff/ckb_lane_clear.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/ckb_top_clear.toml --only lock,design,bench,coverage,mutants

early: lane-def top-synth
	$(SIGNOFF) run signoff/ckb_lane.toml --early build/lane/ckb_lane_placed.def
	$(SIGNOFF) run signoff/ckb_top.toml --early build/top/synth/ckb_top.v

ci:
	bash scripts/ci.sh

# Every level to GDS: the base levels and their kit-update ECO, on which
# the products stand, then the three products, the 1.0 GHz product's lane
# and top, the 1.1 GHz grade of both levels and the six-lane top, with their
# sign-off and the project's own checks. The base and kit-update levels carry
# release 1.0's RTL, which fails the workload and protocol runs of the
# bench, so they are built as the products' references and not signed off
# again. The steps run on after a failure, so one call reports every miss,
# and the target then fails with the list of failed steps.
SIGNOFF_STEPS = \
  '$(LEVEL_MAKE) tools/lane.mk lane-final lane-abstract' \
  '$(LEVEL_MAKE) tools/top.mk top-final top-bumps' \
  '$(LEVEL_MAKE) tools/eco.mk eco' \
  '$(LEVEL_MAKE) tools/clear.mk clear-rtl' \
  '$(LEVEL_MAKE) tools/clear_tb.mk clear-tb clear-design-check' \
  '$(LEVEL_MAKE) tools/clear_top.mk clear-lane clear-lane-routed-check' \
  '$(SIGNOFF) run signoff/ckb_lane_clear.toml --record' \
  '$(LEVEL_MAKE) tools/clear_top.mk clear-top' \
  '$(SIGNOFF) run signoff/ckb_top_clear.toml --record' \
  '$(LEVEL_MAKE) tools/fast.mk fast-design-check fast-lane fast-lane-routed-check' \
  '$(SIGNOFF) run signoff/ckb_lane_fast.toml --record' \
  '$(LEVEL_MAKE) tools/fast.mk fast-top' \
  '$(SIGNOFF) run signoff/ckb_top_fast.toml --record' \
  '$(LEVEL_MAKE) tools/checks.mk checks' \
  '$(LEVEL_MAKE) tools/checks.mk checks-eco' \
  '$(LEVEL_MAKE) tools/checks.mk checks-clear' \
  '$(LEVEL_MAKE) tools/checks.mk checks-fast' \
  '$(LEVEL_MAKE) tools/lanes6_bench.mk lanes6-design-check lanes6-latency' \
  '$(LEVEL_MAKE) tools/lockstep.mk lockstep' \
  '$(LEVEL_MAKE) tools/lanes6.mk lanes6' \
  '$(SIGNOFF) run signoff/ckb_top_lanes6.toml --record' \
  '$(LEVEL_MAKE) tools/checks.mk checks-lanes6'

signoff: | build
	@steps=($(SIGNOFF_STEPS)); failed=(); \
	for step in "$${steps[@]}"; do \
	  echo "=== $$step"; eval "$$step" || failed+=("$$step"); \
	done; \
	if [ $${#failed[@]} -ne 0 ]; then \
	  echo "signoff: $${#failed[@]} of $${#steps[@]} steps failed:"; printf '  %s\n' "$${failed[@]}"; exit 1; \
	fi; \
	echo "signoff: all $${#steps[@]} steps passed"

# The target must fail when a step fails, and pass when none does: with
# every build step replaced by true, once with sign-off replaced by false.
signoff-status:
	@if $(MAKE) --no-print-directory signoff LEVEL_MAKE=true SIGNOFF=false > build/signoff_status_bad.log 2>&1; then \
	  cat build/signoff_status_bad.log; echo "make signoff passed with failing steps"; exit 1; fi
	@runs=$$(grep -c "^=== false run signoff/" build/signoff_status_bad.log); \
	  grep "^signoff: $$runs of [0-9]* steps failed:" build/signoff_status_bad.log && \
	  [ $$(grep -c "^  false run signoff/" build/signoff_status_bad.log) -eq $$runs ]
	$(MAKE) --no-print-directory signoff LEVEL_MAKE=true SIGNOFF=true > build/signoff_status_good.log 2>&1
	@tail -n 1 build/signoff_status_good.log
	@echo "make signoff fails on failed steps and passes without them"

# Release bars on the delivered levels of the three products, and with
# RELEASE_TOP=ckb_top_eco on release 1.0's top
RELEASE_TOP ?= ckb_top_clear

# Each in a folder of its own, build/signoff_release/NAME, so that the
# whole runs' folders in build/signoff, which the levels check reads, stay
release:
	$(SIGNOFF) run signoff/ckb_lane_clear.toml --release --out build/signoff_release/ckb_lane_clear
	$(SIGNOFF) run signoff/$(RELEASE_TOP).toml --release --out build/signoff_release/$(RELEASE_TOP)
	$(SIGNOFF) run signoff/ckb_lane_fast.toml --release --out build/signoff_release/ckb_lane_fast
	$(SIGNOFF) run signoff/ckb_top_fast.toml --release --out build/signoff_release/ckb_top_fast
	$(SIGNOFF) run signoff/ckb_top_lanes6.toml --release --out build/signoff_release/ckb_top_lanes6

# Further DRC draws of sign-off's windows on the ECO of one level, a run a
# seed, each in its own folder (make drc-draws DRC_LEVEL=top DRC_SEEDS="1 2")
DRC_LEVEL ?= lane
DRC_SEEDS ?= 1
DRC_CORES ?= 4

drc-draws: | build
	@failed=""; for seed in $(DRC_SEEDS); do \
	  out=build/drc_draws/$(DRC_LEVEL)_s$$seed; \
	  $(SIGNOFF) run signoff/ckb_$(DRC_LEVEL)_eco.toml --only drc --seed $$seed \
	    -j $(DRC_CORES) --out $$out > $$out.log 2>&1 || failed="$$failed $$seed"; \
	  tail -n 1 $$out.log; \
	done; [ -z "$$failed" ] || { echo "drc draws failed for seeds$$failed"; exit 1; }

drc-record:
	$(PYTHON) scripts/drc_windows.py --draw lane:default:build/signoff/ckb_lane_eco \
	  --draw top:default:build/signoff/ckb_top_eco --draws build/drc_draws --output runs/eco/drc_draws.rst

# A draw with one window layout taken away must stop the record.
drc-record-bad: | build
	rm -rf build/drc_bad && mkdir -p build/drc_bad/drc
	cp build/drc_draws/lane_s1/report.json build/drc_bad/
	cp build/drc_draws/lane_s1/drc/violations.txt build/drc_draws/lane_s1/drc/window*.gds build/drc_bad/drc/
	rm build/drc_bad/drc/window0.gds
	@if output=$$($(PYTHON) scripts/drc_windows.py --draw lane:bad:build/drc_bad --output build/drc_bad/record.rst); then \
	  echo "$$output"; echo "the record took a draw with a window missing"; exit 1; fi; \
	  echo "$$output" | grep "^FAIL drc record: .* 35 window layouts for 36 drawn windows"

# ------------------------------------------------------------------------------
# Kit-update ECO
# ------------------------------------------------------------------------------
eco: | build
	$(LEVEL_MAKE) tools/eco.mk eco

eco-%: | build
	$(LEVEL_MAKE) tools/eco.mk $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty at three corners, netlist, parasitics and the constraints
# of each mode, with every constraint read back alone. make handoff takes
# the 1.0 GHz product's lane and top, with a SPEF a corner; handoff-eco
# takes release 1.0.1's kit-update levels. Other sources can be given on the command line
# (their variables are in tools/handoff.mk).
HANDOFF_CLEAR = LANE_FINAL=$(CURDIR)/build/clear/lane/final LANE_VIEWS=$(CURDIR)/build/clear/lane/views \
                TOP_FINAL=$(CURDIR)/build/clear/top/final TOP_VIEWS=$(CURDIR)/build/clear/top/views \
                SDC_DIR=$(CURDIR)/build/handoff_clear_sdc CHECK_DIR=$(CURDIR)/build/handoff_clear_check
HANDOFF_ECO   = HANDOFF_DIR=$(CURDIR)/build/handoff_eco

handoff: | build
	$(LEVEL_MAKE) tools/clear_top.mk clear-lane-spef clear-top-spef
	$(LEVEL_MAKE) tools/handoff.mk $(HANDOFF_CLEAR) handoff handoff-sdc-check

handoff-eco: | build
	$(LEVEL_MAKE) tools/handoff.mk $(HANDOFF_ECO) handoff handoff-sdc-check

# The 1.1 GHz grade: its routed levels with a SPEF a corner, its working
# constraints (the top's shift mode is the 1.0 GHz one), and Liberty views of
# both levels written from the plain constraints. The handed-off files keep
# the names of the 1.0 GHz hand-off.
HANDOFF_FAST  = LANE_FINAL=$(CURDIR)/build/fast/lane/final LANE_VIEWS=$(CURDIR)/build/fast/lane/views \
                TOP_FINAL=$(CURDIR)/build/fast/top/eco/final VIEW_CONSTRAINTS=plain \
                LANE_LIBS=$(CURDIR)/build/handoff_fast_views/lane TOP_VIEWS=$(CURDIR)/build/handoff_fast_views/top \
                WORKING_lane_func=$(CURDIR)/constraints/ckb_lane_fast_func.sdc \
                WORKING_lane_shift=$(CURDIR)/constraints/ckb_lane_fast_shift.sdc \
                WORKING_top_func=$(CURDIR)/constraints/ckb_top_fast_func.sdc \
                HANDOFF_DIR=$(CURDIR)/build/handoff_fast SDC_DIR=$(CURDIR)/build/handoff_fast_sdc \
                CHECK_DIR=$(CURDIR)/build/handoff_fast_check CHECK_CORNERS="slow typical fast"

handoff-fast: | build
	$(LEVEL_MAKE) tools/fast.mk fast-lane-spef fast-top-eco
	$(LEVEL_MAKE) tools/handoff.mk $(HANDOFF_FAST) handoff handoff-sdc-check

# The six-lane derivative: its routed top after the closing ECO, with a
# SPEF a corner, around the 1.0 GHz product's lane, the 1.0 GHz working
# constraints, and Liberty views of both levels written from the plain
# constraints.
HANDOFF_LANES6 = LANE_FINAL=$(CURDIR)/build/clear/lane/final LANE_VIEWS=$(CURDIR)/build/clear/lane/views \
                 TOP_FINAL=$(CURDIR)/build/lanes6/eco/final VIEW_CONSTRAINTS=plain \
                 LANE_LIBS=$(CURDIR)/build/handoff_lanes6_views/lane \
                 TOP_VIEWS=$(CURDIR)/build/handoff_lanes6_views/top \
                 HANDOFF_DIR=$(CURDIR)/build/handoff_lanes6 SDC_DIR=$(CURDIR)/build/handoff_lanes6_sdc \
                 CHECK_DIR=$(CURDIR)/build/handoff_lanes6_check CHECK_CORNERS="slow typical fast"

handoff-lanes6: | build
	$(LEVEL_MAKE) tools/clear_top.mk clear-lane-spef
	$(LEVEL_MAKE) tools/lanes6.mk lanes6-eco
	$(LEVEL_MAKE) tools/handoff.mk $(HANDOFF_LANES6) handoff handoff-sdc-check

# The threshold-swap check of the six-lane top's closing ECO on its own
# cases: a swap passes; a new size, a moved cell and a moved wire each fail.
VT_CASES := tests/vt_swap

vt-swap-cases: | build
	$(PYTHON) scripts/vt_swap_check.py --base $(VT_CASES)/base.def --eco $(VT_CASES)/eco.def
	@for case in cell move wire; do \
	  sed -f $(VT_CASES)/bad_$$case.sed $(VT_CASES)/eco.def > build/vt_swap_bad_$$case.def; \
	  if cmp -s build/vt_swap_bad_$$case.def $(VT_CASES)/eco.def; then \
	    echo "bad_$$case.sed changed nothing"; exit 1; fi; \
	  if output=$$($(PYTHON) scripts/vt_swap_check.py --base $(VT_CASES)/base.def \
	       --eco build/vt_swap_bad_$$case.def); then \
	    echo "$$output"; echo "the threshold-swap check passed bad_$$case"; exit 1; fi; \
	  echo "$$output" | head -2; done
	@echo "the threshold-swap check fails its three bad cases as it must"

# The pin table of the integration notes comes from the committed pin order.
PIN_TABLE := $(PYTHON) scripts/integration_pins.py --pins flow/top/ckb_top.pins

integration-pins:
	$(PIN_TABLE) --output doc/integration_pins.rst

integration-pins-check:
	$(PIN_TABLE) --check doc/integration_pins.rst

# A stale table and a pin list with a broken line must both fail.
integration-pins-bad:
	@if output=$$($(PIN_TABLE) --check tests/cases/ckb_top_bad_integration_pins.rst); then \
	  echo "$$output"; echo "the pin table check passed a stale table"; exit 1; fi; \
	  echo "$$output" | grep "^FAIL integration pins: .* differs"
	@if output=$$($(PYTHON) scripts/integration_pins.py --pins tests/cases/ckb_top_bad.pins \
	    --check doc/integration_pins.rst); then \
	  echo "$$output"; echo "the pin table check passed a broken pin list"; exit 1; fi; \
	  echo "$$output" | grep "^FAIL integration pins: .* line [0-9]*: expected edge"
	@echo "the pin table check fails both bad cases as it must"

clean:
	rm -rf build/*
