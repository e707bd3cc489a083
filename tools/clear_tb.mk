# ==============================================================================
# clear_tb.mk   Release 1.1 bench copy and its runs
# ==============================================================================
# make -f tools/clear_tb.mk clear-tb, clear-tb-sim, clear-tb-old,
# clear-tb-bad, clear-tb-pop-spill or clear-tb-bad-pop-spill. The frozen
# tb/ckb_tb.sv stays the release 1.0.1 bench, and the copy in
# build/clear/tb/ carries eco/return_clear_tb.patch.

include $(dir $(lastword $(MAKEFILE_LIST)))clear.mk
.DEFAULT_GOAL := clear-tb-sim

.PHONY: clear-tb clear-tb-sim clear-tb-old clear-tb-bad clear-tb-bad-held-last \
        clear-tb-bad-reset-beat clear-tb-pop-spill clear-tb-bad-pop-spill

TB_PATCH    := $(ROOT)/eco/return_clear_tb.patch
TB_DIR      := $(BUILD)/tb
TB_BENCH    := $(CLEAR_DIR)/tb/ckb_tb.sv
TB_FILES    := $(TB_DIR)/files.f
CASES       := $(ROOT)/tests/cases
SIM_TIMEOUT := 300
CLEAR_RUNS  := workload stalls,seed=2 stalls,seed=7 errors concurrent release release,seed=5 space \
               space,seed=6 resets registers registers,seed=4 protocol clear pop_spill

# ------------------------------------------------------------------------------
# Patched bench and file list
# ------------------------------------------------------------------------------
$(STAMPS)/tb.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(ROOT)/tb/ckb_tb.sv $(TB_PATCH)

$(TB_DIR)/ckb_tb.sv: $(STAMPS)/tb.hash
	rm -rf $(TB_DIR) && mkdir -p $(TB_DIR)
	cp $(ROOT)/tb/ckb_tb.sv $(TB_DIR)/
	cd $(BUILD) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(TB_PATCH) > $(TB_DIR)/patch.log 2>&1 || \
	  { cat $(TB_DIR)/patch.log; echo "FAIL $(notdir $(TB_PATCH)) does not apply to tb/ckb_tb.sv"; exit 1; }

# The release 1.1 RTL list with the bench line pointed at the patched copy
$(TB_FILES): $(TB_DIR)/ckb_tb.sv $(FILE_LIST)
	sed -E -e 's#^(tb|$(CLEAR_DIR)/tb)/ckb_tb\.sv$$#$(TB_BENCH)#' $(FILE_LIST) > $@
	@grep -qx '$(TB_BENCH)' $@ || { echo "FAIL no bench line in $(FILE_LIST)"; exit 1; }

clear-tb: $(TB_FILES)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# $(1) file list, $(2) log folder, $(3) runs, $(4) extra options. Each run
# must end with BENCH PASS and exit status 0.
define clear_runs
	@mkdir -p $(2)
	@failed=0; for run in $(3); do \
	  args="+test=$${run//,/ +}"; log=$(2)/$${run//[,=]/_}.log; \
	  (cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1) $(4) --top ckb_tb $$args +period_ns=1) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$args"; else echo "FAIL $$args (exit $$status), see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "clear bench: $$(( $(words $(3)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
endef

clear-tb-sim: $(TB_FILES)
	$(call clear_runs,$(TB_FILES),$(TB_DIR)/runs,$(CLEAR_RUNS),--threads $(THREADS) --build-threads $(THREADS))

# The pop case alone, for CI
clear-tb-pop-spill: $(TB_FILES)
	$(call clear_runs,$(TB_FILES),$(TB_DIR)/runs,pop_spill,--threads $(THREADS) --build-threads $(THREADS))

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# $(1) log, $(2) expected mismatch, $(3) case
define expect_bench_failure
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" != "BENCH FAIL" ]; then \
	  tail -5 $(1); echo "the release 1.1 bench passed $(3)"; exit 1; fi
	@grep -m 4 '^MISMATCH' $(1)
	@grep -q -E '^MISMATCH .*$(2)' $(1) || \
	  { echo "the release 1.1 bench failed $(3) without naming its fault"; exit 1; }
	@echo "the release 1.1 bench fails $(3) as it must"
endef

STALE_TAG := return payload not 0 with sp_ret_valid 0: tag [0-9a-f]{3} last 1

# Release 1.0 RTL holds the last answer's payload. Its registers start at 0,
# so the first mismatch is a stale payload and not an unknown one.
clear-tb-old: $(TB_DIR)/ckb_tb.sv
	@rm -rf $(TB_DIR)/old && mkdir -p $(TB_DIR)/old
	sed -e 's|^tb/ckb_tb\.sv$$|$(TB_BENCH)|' $(ROOT)/tb/files.f > $(TB_DIR)/old/files.f
	cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(TB_DIR)/old/files.f --x-initial 0 --top ckb_tb \
	  +test=clear +period_ns=1 > $(TB_DIR)/old/clear.log 2>&1 || true
	$(call expect_bench_failure,$(TB_DIR)/old/clear.log,$(STALE_TAG),the release 1.0 RTL)

# $(1) patch name in tests/cases, $(2) expected mismatch. The patch applies
# to the release 1.1 copy of rtl/.
define clear_bad
	@rm -rf $(TB_DIR)/bad_$(1) && mkdir -p $(TB_DIR)/bad_$(1)
	cp -r $(BUILD)/rtl $(TB_DIR)/bad_$(1)/
	cd $(TB_DIR)/bad_$(1) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CASES)/ckb_top_clear_bad_$(1).patch
	sed -e 's|^$(CLEAR_DIR)/rtl/|$(TB_DIR)/bad_$(1)/rtl/|' $(TB_FILES) > $(TB_DIR)/bad_$(1)/files.f
	cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(TB_DIR)/bad_$(1)/files.f --top ckb_tb \
	  +test=clear +period_ns=1 > $(TB_DIR)/bad_$(1)/clear.log 2>&1 || true
	$(call expect_bench_failure,$(TB_DIR)/bad_$(1)/clear.log,$(2),ckb_top_clear_bad_$(1).patch)
endef

clear-tb-bad: clear-tb-old clear-tb-bad-held-last clear-tb-bad-reset-beat

clear-tb-bad-held-last: $(TB_FILES)
	$(call clear_bad,held_last,$(STALE_TAG))

clear-tb-bad-reset-beat: $(TB_FILES)
	$(call clear_bad,reset_beat,return payload not 0 with sp_ret_valid 0: .* data not zero)

# The pop case on the release copy with eco/pop_ahead_rtl.patch taken out,
# where a pop reads its lane's table only in a cycle with no fetch read.
# The STATUS read after the spill behind the pop must miss the tile that
# follows its status. The bench goes on after a mismatch, so the run must
# reach its own end (FIGURE cycles, then BENCH FAIL) with the simulator's
# exit status for a failed check, below that of a time-out (124) or a
# signal, and the first mismatch must be that read.
POP_AHEAD_PATCH := $(ROOT)/eco/pop_ahead_rtl.patch
POP_BAD_DIR     := $(TB_DIR)/bad_pop_ahead
POP_MISSED      := register 008 reads [0-9a-f]{8}, expected 00002200 under mask 0001ff00

clear-tb-bad-pop-spill: $(TB_FILES)
	@rm -rf $(POP_BAD_DIR) && mkdir -p $(POP_BAD_DIR)
	cp -r $(BUILD)/rtl $(POP_BAD_DIR)/
	cd $(POP_BAD_DIR) && patch -R -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(POP_AHEAD_PATCH)
	sed -e 's|^$(CLEAR_DIR)/rtl/|$(POP_BAD_DIR)/rtl/|' $(TB_FILES) > $(POP_BAD_DIR)/files.f
	@! grep -q '^$(CLEAR_DIR)/rtl/' $(POP_BAD_DIR)/files.f || \
	  { echo "FAIL $(POP_BAD_DIR)/files.f still names the release copy"; exit 1; }
	(cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(POP_BAD_DIR)/files.f --threads $(THREADS) \
	  --build-threads $(THREADS) --top ckb_tb +test=pop_spill +period_ns=1) > $(POP_BAD_DIR)/pop_spill.log 2>&1; \
	  echo $$? > $(POP_BAD_DIR)/pop_spill.status
	@log=$(POP_BAD_DIR)/pop_spill.log; status=$$(cat $(POP_BAD_DIR)/pop_spill.status); \
	  grep -m 4 '^MISMATCH' $$log || true; \
	  if [ "$$(grep -E '^(FIGURE cycles|BENCH (PASS|FAIL))' $$log | tail -2 | cut -c1-13 | tr '\n' ' ')" \
	       != "FIGURE cycles BENCH FAIL " ] || [ $$status = 0 ] || [ $$status -ge 124 ]; then \
	    tail -5 $$log; echo "the release bench did not fail pop_spill on the copy without $(notdir $(POP_AHEAD_PATCH)) (exit $$status)"; exit 1; fi; \
	  if ! grep -m 1 '^MISMATCH' $$log | grep -q -E '^MISMATCH pop_spill record [0-9]+ cycle [0-9]+: $(POP_MISSED)$$'; then \
	    echo "the release bench failed pop_spill without $(notdir $(POP_AHEAD_PATCH)) at another check first"; exit 1; fi; \
	  echo "the release bench fails pop_spill without $(notdir $(POP_AHEAD_PATCH)) as it must (exit $$status)"
