# ==============================================================================
# lockstep.mk   Six-lane RTL with and without the rotated selects
# ==============================================================================
# make -f tools/lockstep.mk lockstep, or lockstep-seeds and lockstep-faults
# alone. The reference is the release copy without
# eco/rotated_selects_rtl.patch at NUM_LANES = 6, built here, and the
# candidate is the six-lane copy in build/lanes6/rtl. scripts/lockstep_tb.sv
# drives both tops with one stimulus and compares every output in every
# cycle.

LEVEL := lockstep
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

.PHONY: lockstep lockstep-reference lockstep-candidate lockstep-seeds lockstep-faults

REFERENCE         := $(BUILD)/reference
REFERENCE_FILES   := $(REFERENCE)/files.f
REFERENCE_PATCHES := $(ROOT)/eco/return_clear_rtl.patch $(ROOT)/eco/queue_order_rtl.patch \
                     $(ROOT)/eco/pop_wait_rtl.patch $(ROOT)/eco/pop_yield_rtl.patch \
                     $(ROOT)/eco/pop_ahead_rtl.patch
ROTATED_PATCH     := $(ROOT)/eco/rotated_selects_rtl.patch
LANE_LINE         := localparam int NUM_LANES = 8;

CANDIDATE         := $(BUILD_ROOT)/lanes6/rtl
CANDIDATE_FILES   := $(BUILD_ROOT)/lanes6/files.f

# The bench instantiates the reference as ref_ckb_top.
PREFIX            := ref_
PREFIXED          := $(BUILD)/prefixed
BENCH             := $(ROOT)/scripts/lockstep_tb.sv
CASES             := $(ROOT)/tests/cases
FAULTS            := head_valid skid_index

# ------------------------------------------------------------------------------
# Reference copy
# ------------------------------------------------------------------------------
# rtl/ with every patch of tools/clear.mk but the rotated selects, applied as
# it applies them, then the lane count set as tools/lanes6.mk sets it. The
# package must differ from the eight-lane one in that line alone.
$(STAMPS)/reference.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(RTL_DIR) $(REFERENCE_PATCHES) $(ROOT)/tb/files.f --text '$(LANE_LINE)'

$(REFERENCE_FILES): $(STAMPS)/reference.hash
	rm -rf $(REFERENCE) && mkdir -p $(REFERENCE)/rtl $(REFERENCE)/lanes8
	cp $(RTL_DIR)/*.sv $(REFERENCE)/rtl/
	for patch in $(REFERENCE_PATCHES); do \
	  (cd $(REFERENCE) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch >> $(REFERENCE)/patch.log 2>&1) || \
	  { cat $(REFERENCE)/patch.log; echo "FAIL $$(basename $$patch) does not apply to rtl/"; exit 1; }; done
	cp $(REFERENCE)/rtl/ckb_pkg.sv $(REFERENCE)/lanes8/
	sed -i 's/^\( *\)$(LANE_LINE)$$/\1localparam int NUM_LANES = 6;/' $(REFERENCE)/rtl/ckb_pkg.sv
	@diff $(REFERENCE)/lanes8/ckb_pkg.sv $(REFERENCE)/rtl/ckb_pkg.sv > $(REFERENCE)/package.diff; \
	  if [ "$$(grep -c '^[<>]' $(REFERENCE)/package.diff)" != 2 ] || \
	     ! grep -q '^> *localparam int NUM_LANES = 6;$$' $(REFERENCE)/package.diff; then \
	    cat $(REFERENCE)/package.diff; echo "FAIL reference package: not exactly the lane count changed"; exit 1; fi
	sed -n 's|^rtl/|$(REFERENCE)/rtl/|p' $(ROOT)/tb/files.f > $@
	@echo "PASS reference RTL: rtl/ with $(notdir $(REFERENCE_PATCHES)) and NUM_LANES = 6"

# Every module and package renamed, so that both tops elaborate in one run
$(PREFIXED)/rtl.f: $(REFERENCE_FILES) $(ROOT)/scripts/prefix_rtl.py
	$(PYTHON) $(ROOT)/scripts/prefix_rtl.py --list $(REFERENCE_FILES) --root $(ROOT) \
	  --source $(REFERENCE)/rtl --prefix $(PREFIX) --out $(PREFIXED)

lockstep-reference: $(PREFIXED)/rtl.f

# ------------------------------------------------------------------------------
# Candidate check
# ------------------------------------------------------------------------------
# The candidate must be the reference with the rotated selects patch and
# nothing else.
PATCHED := $(BUILD)/patched

lockstep-candidate: $(REFERENCE_FILES)
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lanes6.mk lanes6-rtl
	@rm -rf $(PATCHED) && mkdir -p $(PATCHED)
	@cp -r $(REFERENCE)/rtl $(PATCHED)/
	@(cd $(PATCHED) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(ROTATED_PATCH) > $(PATCHED)/patch.log 2>&1) || \
	  { cat $(PATCHED)/patch.log; echo "FAIL $(notdir $(ROTATED_PATCH)) does not apply to the reference"; exit 1; }
	@diff -r $(PATCHED)/rtl $(CANDIDATE) > $(BUILD)/candidate.diff || \
	  { cat $(BUILD)/candidate.diff; echo "FAIL the candidate is not the reference with $(notdir $(ROTATED_PATCH))"; \
	    exit 1; }
	@echo "PASS the candidate is the reference with $(notdir $(ROTATED_PATCH))"

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------
# The prefixed reference, the candidate side in the six-lane list's order,
# the cell and macro models, and the bench.
# $(1) list to write, $(2) RTL folder of the candidate side
define write_list
	@mkdir -p $(dir $(1))
	@{ cat $(PREFIXED)/rtl.f; \
	   sed -n 's|^build/lanes6/rtl/|$(2)/|p' $(CANDIDATE_FILES); \
	   sed -n 's|^sim/|$(ROOT)/sim/|p' $(CANDIDATE_FILES); \
	   echo $(BENCH); } > $(1)
	@[ "$$(grep -c '^$(2)/' $(1))" = "$$(ls $(2)/*.sv | wc -l)" ] || \
	  { echo "FAIL $(1) does not list every file of $(2)"; exit 1; }
	@[ "$$(grep -c '^$(ROOT)/sim/' $(1))" -gt 0 ] || { echo "FAIL $(1) lists no cell models"; exit 1; }
	@while read -r file; do [ -f "$$file" ] || { echo "FAIL $(1) names $$file, which does not exist"; exit 1; }; \
	  done < $(1)
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Each seed draws 16 to 32 tags. A pass needs exit 0 and LOCKSTEP PASS with
# the full cycle count as the last verdict, and a fault run needs a non-zero
# exit, LOCKSTEP FAIL with a mismatch count and a MISMATCH line. A missing
# verdict, a crash or a time-out fails either. The 16 seeds of 50,000
# cycles take about 45 s at three threads, about 3 s a seed, and the six
# fault runs about 5 s, so a run still going after RUN_TIMEOUT has hung.
SEEDS          := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
FAULT_SEEDS    := 1 2 3
CYCLES         := 50000
RUN_TIMEOUT    := 120
POPPY_OPTIONS  := --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
                  +define+CKB_LOCKSTEP_PROBES

# $(1) file list, $(2) log folder, $(3) seeds, $(4) PASS or FAIL wanted,
# $(5) name of the set
define run_seeds
	@mkdir -p $(2)
	@passed=0; failed=0; for seed in $(3); do \
	  log=$(2)/seed_$$seed.log; start=$$(date +%s); \
	  (cd $(BUILD) && timeout $(RUN_TIMEOUT) $(POPPY) sim -f $(1) --top lockstep_tb --seed $$seed \
	    $(POPPY_OPTIONS) +seed=$$seed +cycles=$(CYCLES) +tags=$$(( 16 + seed * 7 % 17 ))) > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)' $$log | tail -1); \
	  if [ "$(4)" = PASS ] && [ $$status -eq 0 ] && [ "$$verdict" = "LOCKSTEP PASS cycles=$(CYCLES)" ]; then \
	    passed=$$((passed + 1)); outcome=ok; \
	  elif [ "$(4)" = FAIL ] && [ $$status -ne 0 ] && [[ "$$verdict" == "LOCKSTEP FAIL "*mismatches=* ]] && \
	       grep -q '^MISMATCH cycle ' $$log; then \
	    passed=$$((passed + 1)); outcome=ok; grep -m 2 '^MISMATCH' $$log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); outcome=WRONG; verdict="$${verdict:-no verdict} (exit $$status, see $$log)"; \
	  fi; \
	  printf '%-5s %s seed %-2s %4d s  %s\n' $$outcome $(5) $$seed $$seconds "$$verdict"; \
	done; \
	echo "$(5): $$passed of $(words $(3)) seeds as wanted, $$failed not"; [ $$failed -eq 0 ]
endef

lockstep-seeds: $(PREFIXED)/rtl.f lockstep-candidate
	$(call write_list,$(BUILD)/files.f,$(CANDIDATE))
	$(call run_seeds,$(BUILD)/files.f,$(BUILD)/seeds,$(SEEDS),PASS,lockstep)

# Each fault goes on a fresh copy of the candidate and must fail every seed.
# $(1) fault name
define fault_run
	@rm -rf $(BUILD)/fault_$(1) && mkdir -p $(BUILD)/fault_$(1)
	@cp -r $(CANDIDATE) $(BUILD)/fault_$(1)/
	@(cd $(BUILD)/fault_$(1) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CASES)/ckb_top_lanes6_bad_$(1).patch > patch.log 2>&1) || \
	  { cat $(BUILD)/fault_$(1)/patch.log; echo "FAIL ckb_top_lanes6_bad_$(1).patch does not apply"; exit 1; }
	$(call write_list,$(BUILD)/fault_$(1)/files.f,$(BUILD)/fault_$(1)/rtl)
	$(call run_seeds,$(BUILD)/fault_$(1)/files.f,$(BUILD)/fault_$(1)/seeds,$(FAULT_SEEDS),FAIL,fault_$(1))
endef

FAULT_TARGETS := $(addprefix lockstep-fault-,$(FAULTS))
.PHONY: $(FAULT_TARGETS)

$(FAULT_TARGETS): lockstep-fault-%: $(PREFIXED)/rtl.f lockstep-candidate
	$(call fault_run,$*)

lockstep-faults: $(FAULT_TARGETS)

lockstep: lockstep-seeds lockstep-faults
	@echo "PASS lockstep: $(words $(SEEDS)) seeds of $(CYCLES) cycles alike, $(words $(FAULTS)) faults caught"
