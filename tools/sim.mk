# ==============================================================================
# sim.mk   Testbench runs in the simulator, at eight and at six lanes
# ==============================================================================
# make -f tools/sim.mk sim          every run of the bench, four-state
# make -f tools/sim.mk sim-lanes6   the same runs on a build at NUM_LANES = 6

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD    := $(ROOT)/build/sim
POPPY    := poppy
SHELL    := /usr/bin/env bash
RUNS     := workload stalls,seed=2 stalls,seed=7 errors concurrent release \
            release,seed=5 space space,seed=6 resets registers registers,seed=4 \
            protocol

.PHONY: sim sim-lanes6

# Runs one bench run from ROOT and requires BENCH PASS as its last line.
# $(1) file list, $(2) log folder, $(3) extra options
define run_all
	@mkdir -p $(2)
	@failed=0; for run in $(RUNS); do \
	  args="+test=$${run//,/ +}"; log=$(2)/$${run//[,=]/_}.log; \
	  (cd $(ROOT) && timeout 300 $(POPPY) sim -f $(1) $(3) --top ckb_tb $$args +period_ns=1) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$args"; else echo "FAIL $$args, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "sim: $$(( $(words $(RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
endef

sim:
	$(call run_all,tb/files.f,$(BUILD)/lanes8,)

# The six-lane build takes a copy of the RTL with the package's lane count
# set to 6 and the bench's scan width to match.
sim-lanes6:
	@rm -rf $(BUILD)/lanes6 && mkdir -p $(BUILD)/lanes6/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/lanes6/rtl/
	sed -i 's/localparam int NUM_LANES = 8;/localparam int NUM_LANES = 6;/' $(BUILD)/lanes6/rtl/ckb_pkg.sv
	grep -q 'NUM_LANES = 6;' $(BUILD)/lanes6/rtl/ckb_pkg.sv
	sed -e 's|^rtl/|$(BUILD)/lanes6/rtl/|' $(ROOT)/tb/files.f > $(BUILD)/lanes6/files.f
	grep -q 'ckb_spill_rotator' $(BUILD)/lanes6/files.f || \
	  sed -i 's|^\($(BUILD)/lanes6/rtl/ckb_spill_ingress.sv\)|$(BUILD)/lanes6/rtl/ckb_spill_rotator.sv\n\1|; s|^\($(BUILD)/lanes6/rtl/ckb_return_aligner.sv\)|$(BUILD)/lanes6/rtl/ckb_return_rotator.sv\n\1|' $(BUILD)/lanes6/files.f
	$(call run_all,$(BUILD)/lanes6/files.f,$(BUILD)/lanes6,+define+CKB_TB_LANES=6)
