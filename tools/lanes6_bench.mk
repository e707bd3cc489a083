# ==============================================================================
# lanes6_bench.mk   Six-lane design description, bench runs and latency
# ==============================================================================
# make -f tools/lanes6_bench.mk lanes6-design, lanes6-design-check,
# lanes6-design-check-bad, lanes6-sim, lanes6-pop-spill, lanes6-latency or
# lanes6-latency-bad.
# The derivative runs release 1.1's locked bench (build/clear/tb/ckb_tb.sv)
# with CKB_TB_LANES = 6 on the six-lane copy in build/lanes6/rtl.

LEVEL := lanes6
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

.PHONY: lanes6-bench-inputs lanes6-design lanes6-design-check lanes6-design-check-bad \
        lanes6-sim lanes6-pop-spill lanes6-latency lanes6-latency-bad

# Paths in the file lists and the description are taken from the root.
LANES6_DIR    := build/lanes6
LANES6_FILES  := $(BUILD)/files.f
RELEASE_BENCH := build/clear/tb/ckb_tb.sv
BENCH_DIR     := $(BUILD)/bench
BENCH_FILES   := $(BENCH_DIR)/files.f
CASES         := $(ROOT)/tests/cases
SIM_TIMEOUT   := 300
SIM_THREADS   := --threads $(THREADS) --build-threads $(THREADS)

# ------------------------------------------------------------------------------
# Inputs from their own rules
# ------------------------------------------------------------------------------
lanes6-bench-inputs:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/lanes6.mk lanes6-rtl
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/clear_tb.mk clear-tb

# The six-lane list with its bench line pointed at release 1.1's bench
$(BENCH_FILES): lanes6-bench-inputs
	@mkdir -p $(BENCH_DIR)
	sed -E 's#^(tb|build/clear/tb)/ckb_tb\.sv$$#$(RELEASE_BENCH)#' $(LANES6_FILES) > $@.new
	@grep -qx '$(RELEASE_BENCH)' $@.new || { echo "FAIL no bench line in $(LANES6_FILES)"; exit 1; }
	@if grep -q '^tb/' $@.new; then echo "FAIL $(LANES6_FILES) names a frozen bench file"; exit 1; fi
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------------------------
# Design description for sign-off
# ------------------------------------------------------------------------------
# designs/ckb_top_clear.json with every RTL file taken from the six-lane
# copy, the bench and all of its runs kept, CKB_TB_LANES = 6 for the bench,
# and the derivative's flow settings.
CLEAR_DESIGN   := $(ROOT)/designs/ckb_top_clear.json
LANES6_DESIGN  := $(ROOT)/designs/ckb_top_lanes6.json

lanes6_design = jq --arg rtl $(LANES6_DIR)/rtl/ \
  '.files |= map($$rtl + (split("/") | last)) \
   | .bench.defines = {"CKB_TB_LANES": "6"} \
   | .flow.config = "flow/lanes6/top.mk"' \
  $(CLEAR_DESIGN)

lanes6-design: lanes6-bench-inputs
	$(lanes6_design) > $(LANES6_DESIGN)

# Beside the comparison, the committed file must name only files of the
# six-lane copy, exist file by file, and keep every run of release 1.1.
lanes6-design-check: lanes6-bench-inputs
	$(lanes6_design) > $(BUILD)/ckb_top_lanes6.json
	@diff $(BUILD)/ckb_top_lanes6.json $(LANES6_DESIGN) || \
	  { echo "FAIL designs/ckb_top_lanes6.json differs from what lanes6-design writes"; exit 1; }
	@cd $(ROOT) && for file in $$(jq -r '.files[], .bench.files[]' $(LANES6_DESIGN)); do \
	  [ -f $$file ] || { echo "FAIL designs/ckb_top_lanes6.json names $$file, which is not built"; exit 1; }; done
	@if jq -r '.files[]' $(LANES6_DESIGN) | grep -v '^$(LANES6_DIR)/rtl/'; then \
	  echo "FAIL designs/ckb_top_lanes6.json takes RTL from outside $(LANES6_DIR)/rtl"; exit 1; fi
	@[ "$$(jq -c '.bench.plusargs' $(LANES6_DESIGN))" = "$$(jq -c '.bench.plusargs' $(CLEAR_DESIGN))" ] || \
	  { echo "FAIL designs/ckb_top_lanes6.json does not keep every run of release 1.1"; exit 1; }
	@[ "$$(jq -r '.bench.defines.CKB_TB_LANES' $(LANES6_DESIGN))" = 6 ] || \
	  { echo "FAIL designs/ckb_top_lanes6.json does not run the bench at six lanes"; exit 1; }
	@echo "PASS designs/ckb_top_lanes6.json"

# The check must fail on a description that has lost the lane define.
BAD_DESIGN := $(BUILD)/design_bad/ckb_top_lanes6.json

lanes6-design-check-bad: lanes6-bench-inputs
	@rm -rf $(dir $(BAD_DESIGN)) && mkdir -p $(dir $(BAD_DESIGN))
	sed -f $(CASES)/ckb_top_lanes6_bad_design.sed $(LANES6_DESIGN) > $(BAD_DESIGN)
	@! cmp -s $(LANES6_DESIGN) $(BAD_DESIGN) || \
	  { echo "ckb_top_lanes6_bad_design.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(ROOT)/tools/lanes6_bench.mk lanes6-design-check \
	    LANES6_DESIGN=$(BAD_DESIGN) > $(BUILD)/design_bad.txt 2>&1; then \
	  cat $(BUILD)/design_bad.txt; echo "lanes6-design-check passed the bad case"; exit 1; fi
	@grep -v '^make' $(BUILD)/design_bad.txt
	@grep -q "^FAIL designs/ckb_top_lanes6.json differs" $(BUILD)/design_bad.txt || \
	  { echo "lanes6-design-check failed the bad case without naming its fault"; exit 1; }
	@echo "lanes6-design-check fails the bad case as it must"

# ------------------------------------------------------------------------------
# Bench runs at six lanes
# ------------------------------------------------------------------------------
# The runs are read from the committed description, so the simulator runs
# exactly what sign-off runs. Each must end with BENCH PASS.
LANES6_RUNS = $(shell jq -r '.bench.plusargs[] | sub("^\\+test="; "") | gsub(" \\+"; ",")' $(LANES6_DESIGN))

lanes6-sim: $(BENCH_FILES)
	@[ -n "$(LANES6_RUNS)" ] || { echo "FAIL no runs in designs/ckb_top_lanes6.json"; exit 1; }
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; for run in $(LANES6_RUNS); do \
	  args="+test=$${run//,/ +}"; log=$(BENCH_DIR)/runs/$${run//[,=]/_}.log; \
	  (cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(BENCH_FILES) +define+CKB_TB_LANES=6 \
	    $(SIM_THREADS) --top ckb_tb $$args +period_ns=1) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$args $$(grep -h '^LATENCY worst' $$log)"; \
	  else echo "FAIL $$args, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	grep -h '^FIGURE \(lanes\|spill\|fetch\)' $(BENCH_DIR)/runs/workload.log; \
	grep -qx 'FIGURE lanes 6' $(BENCH_DIR)/runs/workload.log || \
	  { echo "FAIL the workload run does not print FIGURE lanes 6"; failed=$$((failed + 1)); }; \
	echo "six-lane bench: $$(( $(words $(LANES6_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Spill behind a due pop
# ------------------------------------------------------------------------------
# The pop_spill case is not one of sign-off's runs, so it runs on its own
# here. It must end with BENCH PASS and exit status 0. Its bad case runs at
# eight lanes only (tools/clear_tb.mk), because at six lanes the hits leave
# each lane's table free in about one cycle of four, and the release copy
# without eco/pop_ahead_rtl.patch passes the case there as well.
POP_SPILL_DIR := $(BENCH_DIR)/pop_spill

lanes6-pop-spill: $(BENCH_FILES)
	@rm -rf $(POP_SPILL_DIR) && mkdir -p $(POP_SPILL_DIR)
	(cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(BENCH_FILES) +define+CKB_TB_LANES=6 \
	  $(SIM_THREADS) --top ckb_tb +test=pop_spill +period_ns=1) > $(POP_SPILL_DIR)/pop_spill.log 2>&1; \
	  echo $$? > $(POP_SPILL_DIR)/pop_spill.status
	@status=$$(cat $(POP_SPILL_DIR)/pop_spill.status); \
	  if [ $$status = 0 ] && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)' $(POP_SPILL_DIR)/pop_spill.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS +test=pop_spill at six lanes"; \
	  else grep -m 4 '^MISMATCH' $(POP_SPILL_DIR)/pop_spill.log; tail -3 $(POP_SPILL_DIR)/pop_spill.log; \
	    echo "FAIL +test=pop_spill at six lanes (exit $$status), see $(POP_SPILL_DIR)/pop_spill.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Fetch latency with 132-bit groups in the start lane
# ------------------------------------------------------------------------------
# A directed check beside the locked bench: from an idle block, groups 0
# and 6 of the first beat are coded at 132 bits, for each start lane that
# can occur. The run must end with BENCH PASS, which needs every latency
# within 12 cycles.
LATENCY_DIR   := $(BENCH_DIR)/latency
LATENCY_BENCH := scripts/fetch_latency_tb.sv

# $(1) folder with rtl/ and files.f. The run's exit status goes to
# latency.status: a pass needs 0 with BENCH PASS, and the bad case a
# non-zero status with BENCH FAIL, so a crash or a time-out fails either.
define latency_run
	(cd $(ROOT) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f $(SIM_THREADS) \
	  --top fetch_latency_tb +period_ns=1) > $(1)/latency.log 2>&1; echo $$? > $(1)/latency.status
	@grep -E '^(TILE|LATENCY|MISMATCH)' $(1)/latency.log || true
endef

lanes6-latency: $(BENCH_FILES)
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	grep -v '^$(RELEASE_BENCH)$$' $(BENCH_FILES) > $(LATENCY_DIR)/files.f
	echo $(LATENCY_BENCH) >> $(LATENCY_DIR)/files.f
	$(call latency_run,$(LATENCY_DIR))
	@if [ "$$(cat $(LATENCY_DIR)/latency.status)" = 0 ] && \
	    [ "$$(grep -E '^BENCH (PASS|FAIL)' $(LATENCY_DIR)/latency.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "PASS six-lane fetch latency: $$(grep '^LATENCY worst' $(LATENCY_DIR)/latency.log)"; \
	else tail -5 $(LATENCY_DIR)/latency.log; \
	  echo "FAIL six-lane fetch latency (exit $$(cat $(LATENCY_DIR)/latency.status)), see $(LATENCY_DIR)/latency.log"; exit 1; fi

# The check must fail on the six-lane RTL with one more register stage on
# the return path.
LATENCY_BAD := $(BENCH_DIR)/latency_bad

lanes6-latency-bad: $(BENCH_FILES)
	@rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD)
	cp -r $(BUILD)/rtl $(LATENCY_BAD)/
	cd $(LATENCY_BAD) && patch -p1 --fuzz=0 --no-backup-if-mismatch \
	  < $(CASES)/ckb_top_lanes6_bad_return_stage.patch
	grep -v '^$(RELEASE_BENCH)$$' $(BENCH_FILES) | sed -e 's|^$(LANES6_DIR)/rtl/|$(LATENCY_BAD)/rtl/|' \
	  > $(LATENCY_BAD)/files.f
	echo $(LATENCY_BENCH) >> $(LATENCY_BAD)/files.f
	$(call latency_run,$(LATENCY_BAD))
	@if [ "$$(cat $(LATENCY_BAD)/latency.status)" = 0 ] || \
	    [ "$$(grep -E '^BENCH (PASS|FAIL)' $(LATENCY_BAD)/latency.log | tail -1)" != "BENCH FAIL" ]; then \
	  tail -5 $(LATENCY_BAD)/latency.log; echo "lanes6-latency passed ckb_top_lanes6_bad_return_stage.patch"; exit 1; fi
	@grep -q -E '^MISMATCH .*fetch latency of [0-9a-f]{3} is 13 cycles' $(LATENCY_BAD)/latency.log || \
	  { echo "lanes6-latency failed ckb_top_lanes6_bad_return_stage.patch without naming its fault"; exit 1; }
	@echo "lanes6-latency fails ckb_top_lanes6_bad_return_stage.patch as it must"
