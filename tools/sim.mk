# ==============================================================================
# sim.mk   Testbench runs in the simulator, at eight and at six lanes
# ==============================================================================
# make -f tools/sim.mk sim          every run of the bench on the release RTL
# make -f tools/sim.mk sim-lanes6   the same runs on a build at NUM_LANES = 6
# make -f tools/sim.mk sim-bad      bad RTL copies that the bench must fail
# make -f tools/sim.mk sim-clear    the same runs as sim, in build/clear/sim

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD    := $(ROOT)/build/sim
POPPY    := poppy
SHELL    := /usr/bin/env bash
RUNS     := workload stalls,seed=2 stalls,seed=7 errors concurrent release \
            release,seed=5 space space,seed=6 resets registers registers,seed=4 \
            protocol

.PHONY: sim sim-lanes6 release-rtl sim-bad sim-bad-axi-input sim-bad-axi-output sim-clear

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

# The release copy of the RTL (build/clear/rtl) carries the patches of eco/.
# The frozen rtl/ fails the workload and protocol runs.
RELEASE_RTL := $(ROOT)/build/clear/rtl

release-rtl:
	$(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-rtl

sim: release-rtl
	$(call run_all,build/clear/files.f,$(BUILD)/lanes8,)

# The six-lane build takes a copy of the release RTL with the package's lane
# count set to 6 and the bench's scan width to match.
sim-lanes6: release-rtl
	@rm -rf $(BUILD)/lanes6 && mkdir -p $(BUILD)/lanes6/rtl
	cp $(RELEASE_RTL)/*.sv $(BUILD)/lanes6/rtl/
	sed -i 's/localparam int NUM_LANES = 8;/localparam int NUM_LANES = 6;/' $(BUILD)/lanes6/rtl/ckb_pkg.sv
	grep -q 'NUM_LANES = 6;' $(BUILD)/lanes6/rtl/ckb_pkg.sv
	sed -e 's|^rtl/|$(BUILD)/lanes6/rtl/|' $(ROOT)/tb/files.f > $(BUILD)/lanes6/files.f
	grep -q 'ckb_spill_rotator' $(BUILD)/lanes6/files.f || \
	  sed -i 's|^\($(BUILD)/lanes6/rtl/ckb_spill_ingress.sv\)|$(BUILD)/lanes6/rtl/ckb_spill_rotator.sv\n\1|; s|^\($(BUILD)/lanes6/rtl/ckb_return_aligner.sv\)|$(BUILD)/lanes6/rtl/ckb_return_rotator.sv\n\1|' $(BUILD)/lanes6/files.f
	$(call run_all,$(BUILD)/lanes6/files.f,$(BUILD)/lanes6,+define+CKB_TB_LANES=6)

# The runs of sim on fewer threads, in the release copy's folder
sim-clear: release-rtl
	$(call run_all,build/clear/files.f,$(ROOT)/build/clear/sim,--threads 2 --build-threads 2)

# ------------------------------------------------------------------------------
# Bad RTL copies
# ------------------------------------------------------------------------------
# Each copy takes one patch from tests/cases and must fail its run with the
# named mismatch. $(1) patch name, $(2) run, $(3) expected mismatch
define run_bad
	@rm -rf $(BUILD)/bad_$(1) && mkdir -p $(BUILD)/bad_$(1)
	cp -r $(ROOT)/rtl $(ROOT)/sim $(BUILD)/bad_$(1)/
	cd $(BUILD)/bad_$(1) && patch -p1 --no-backup-if-mismatch < $(ROOT)/tests/cases/ckb_top_bad_$(1).patch
	sed -e 's|^rtl/|$(BUILD)/bad_$(1)/rtl/|' -e 's|^sim/|$(BUILD)/bad_$(1)/sim/|' $(ROOT)/tb/files.f \
	  > $(BUILD)/bad_$(1)/files.f
	@(cd $(ROOT) && timeout 300 $(POPPY) sim -f $(BUILD)/bad_$(1)/files.f --top ckb_tb +test=$(2) \
	  +period_ns=1) > $(BUILD)/bad_$(1)/run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bad_$(1)/run.log | tail -1)" != "BENCH FAIL" ]; then \
	    tail -5 $(BUILD)/bad_$(1)/run.log; echo "the bench passed the bad case $(1)"; exit 1; fi
	@grep -m 3 '^MISMATCH' $(BUILD)/bad_$(1)/run.log
	@grep -q -E '^MISMATCH .*$(3)' $(BUILD)/bad_$(1)/run.log || \
	  { echo "the bench failed the bad case $(1) without naming its fault"; exit 1; }
	@echo "the bench fails the bad case $(1) as it must"
endef

sim-bad: sim-bad-axi-input sim-bad-axi-output

# Inputs loaded between control edges take the junk that the bench drives
# there, into a spurious transfer or a read of another address
AXI_JUNK_TAKEN := (axi_awready before both valids|axi_bvalid without a write|axi_rvalid without a read|reads [0-9a-f]{8})

sim-bad-axi-input:
	$(call run_bad,axi_input_edge,registers,$(AXI_JUNK_TAKEN))

# Readies and valids lowered at an unmarked edge on entry into a core reset
sim-bad-axi-output:
	$(call run_bad,axi_output_edge,resets,AXI outputs changed at an edge that ends a cycle with ctrl_phase 0)
