# ==============================================================================
# clear.mk   Release RTL copy with the clear, queue and pop mends
# ==============================================================================
# make -f tools/clear.mk clear-rtl, clear-lint, clear-sim, clear-design or
# clear-design-check. The frozen rtl/ stays release 1.0, and the copy in
# build/clear/rtl/ carries eco/return_clear_rtl.patch,
# eco/queue_order_rtl.patch, eco/pop_wait_rtl.patch,
# eco/rotated_selects_rtl.patch, eco/pop_yield_rtl.patch and then
# eco/pop_ahead_rtl.patch.

LEVEL := clear
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

.PHONY: clear-rtl clear-lint clear-sim clear-design clear-design-check clear-design-check-bad

# Paths in the file list and the design description are taken from the root.
CLEAR_DIR   := build/clear
CLEAR_PATCH := $(ROOT)/eco/return_clear_rtl.patch
QUEUE_PATCH := $(ROOT)/eco/queue_order_rtl.patch
POP_PATCH   := $(ROOT)/eco/pop_wait_rtl.patch
ROTATED_PATCH := $(ROOT)/eco/rotated_selects_rtl.patch
YIELD_PATCH := $(ROOT)/eco/pop_yield_rtl.patch
AHEAD_PATCH := $(ROOT)/eco/pop_ahead_rtl.patch
FILE_LIST   := $(BUILD)/files.f

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
# The release 1.0.1 bench runs the patched RTL here (clear-sim). Sign-off's
# release 1.1 description takes the patched bench of tools/clear_tb.mk, with
# its clear run in place of the second stalls seed, since sign-off allows
# twelve runs.
CLEAR_BENCH  := tb/ckb_tb.sv
DESIGN_BENCH := $(CLEAR_DIR)/tb/ckb_tb.sv

# ------------------------------------------------------------------------------
# Patched RTL and file list
# ------------------------------------------------------------------------------
# A fresh copy of rtl/ takes the patches in turn with no fuzz and no
# reversed or already applied hunk, so a patch that no longer fits stops the
# build.
$(STAMPS)/rtl.hash: FORCE
	@$(STAMP) $@ $(RTL_DIR) $(CLEAR_PATCH) $(QUEUE_PATCH) $(POP_PATCH) $(ROTATED_PATCH) $(YIELD_PATCH) $(AHEAD_PATCH) $(ROOT)/tb/files.f --text '$(CLEAR_BENCH)'

$(FILE_LIST): $(STAMPS)/rtl.hash
	rm -rf $(BUILD)/rtl $@ && mkdir -p $(BUILD)/rtl
	cp $(RTL_DIR)/*.sv $(BUILD)/rtl/
	rm -f $(BUILD)/patch.log
	for patch in $(CLEAR_PATCH) $(QUEUE_PATCH) $(POP_PATCH) $(ROTATED_PATCH) $(YIELD_PATCH) $(AHEAD_PATCH); do \
	  (cd $(BUILD) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch >> $(BUILD)/patch.log 2>&1) || \
	  { cat $(BUILD)/patch.log; echo "FAIL $$(basename $$patch) does not apply to rtl/"; exit 1; }; done
	sed -e 's|^rtl/|$(CLEAR_DIR)/rtl/|' -e 's|^tb/ckb_tb\.sv$$|$(CLEAR_BENCH)|' \
	  $(ROOT)/tb/files.f > $@

clear-rtl: $(FILE_LIST)

# ------------------------------------------------------------------------------
# Lint and bench runs
# ------------------------------------------------------------------------------
clear-lint: $(FILE_LIST)
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ckb_top \
	  $$(grep -E '^($(CLEAR_DIR)/rtl|sim)/' $(FILE_LIST))

clear-sim: $(FILE_LIST)
	$(MAKE) --no-print-directory -f $(ROOT)/tools/sim.mk sim-clear

# ------------------------------------------------------------------------------
# Design description for sign-off
# ------------------------------------------------------------------------------
# designs/ckb_top.json with the patched aligner, allocator and lane
# controls and the release 1.1 bench. The committed file is written by clear-design and
# checked by clear-design-check.
CLEAR_DESIGN  := $(ROOT)/designs/ckb_top_clear.json
PATCHED_FILES := ckb_return_aligner.sv ckb_tile_allocator.sv ckb_alloc_table.sv ckb_lane_ctrl.sv ckb_lane.sv

clear_design = jq --arg copy $(CLEAR_DIR)/rtl/ --arg bench $(DESIGN_BENCH) --arg patched '$(PATCHED_FILES)' \
  '($$patched | split(" ") | map("rtl/" + .)) as $$frozen \
   | .files |= map(if . as $$file | $$frozen | any(. == $$file) then $$copy + ltrimstr("rtl/") else . end) \
   | .bench.files |= map(if . == "tb/ckb_tb.sv" then $$bench else . end) \
   | .bench.plusargs |= map(if . == "+test=stalls +seed=7" then "+test=clear" else . end)' \
  $(ROOT)/designs/ckb_top.json

# designs/ckb_lane.json for the 1.0 GHz product's lane: the patched lane
# files, the bench files and runs of the top's description, and the lane's
# flow settings on the updated kit.
CLEAR_LANE_DESIGN := $(ROOT)/designs/ckb_lane_clear.json
LANE_MODULES      := reset_sync|clock_divider|clock_mux|clock_reset|spill_rotator|spill_ingress|tile_allocator|return_rotator|return_aligner|ctrl_regs|top

clear_lane_design = $(clear_design) > $(BUILD)/ckb_top_clear.next.json && \
  jq --slurpfile clear $(BUILD)/ckb_top_clear.next.json \
  '.files = [$$clear[0].files[] | select(test("ckb_($(LANE_MODULES))\\.sv$$") | not)] \
   | .bench.files = [$$clear[0].files[] | select(test("ckb_($(LANE_MODULES))\\.sv$$"))] + $$clear[0].bench.files \
   | .bench.plusargs = $$clear[0].bench.plusargs \
   | .flow = {config: "flow/clear/lane.mk", sdc: ["constraints/ckb_lane_func.sdc"]}' \
  $(ROOT)/designs/ckb_lane.json

clear-design:
	@mkdir -p $(BUILD)
	$(clear_design) > $(CLEAR_DESIGN)
	$(clear_lane_design) > $(CLEAR_LANE_DESIGN)

clear-design-check:
	@mkdir -p $(BUILD)
	$(clear_design) > $(BUILD)/ckb_top_clear.json
	@diff $(BUILD)/ckb_top_clear.json $(CLEAR_DESIGN) || \
	  { echo "FAIL designs/ckb_top_clear.json differs from what clear-design writes"; exit 1; }
	@for file in $(PATCHED_FILES); do grep -q "\"$(CLEAR_DIR)/rtl/$$file\"" $(CLEAR_DESIGN) || \
	  { echo "FAIL designs/ckb_top_clear.json does not take the patched $$file"; exit 1; }; done
	@echo "PASS designs/ckb_top_clear.json"
	$(clear_lane_design) > $(BUILD)/ckb_lane_clear.json
	@diff $(BUILD)/ckb_lane_clear.json $(CLEAR_LANE_DESIGN) || \
	  { echo "FAIL designs/ckb_lane_clear.json differs from what clear-design writes"; exit 1; }
	@echo "PASS designs/ckb_lane_clear.json"

# The check must fail on a description that still takes the frozen aligner.
BAD_DESIGN := $(BUILD)/design_bad/ckb_top_clear.json

clear-design-check-bad:
	@rm -rf $(dir $(BAD_DESIGN)) && mkdir -p $(dir $(BAD_DESIGN))
	sed -f $(ROOT)/tests/cases/ckb_top_clear_bad_design.sed $(CLEAR_DESIGN) > $(BAD_DESIGN)
	@! cmp -s $(CLEAR_DESIGN) $(BAD_DESIGN) || \
	  { echo "ckb_top_clear_bad_design.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(ROOT)/tools/clear.mk clear-design-check \
	    CLEAR_DESIGN=$(BAD_DESIGN) > $(BUILD)/design_bad.txt 2>&1; then \
	  cat $(BUILD)/design_bad.txt; echo "clear-design-check passed the bad case"; exit 1; fi
	@cat $(BUILD)/design_bad.txt
	@grep -q "^FAIL designs/ckb_top_clear.json differs" $(BUILD)/design_bad.txt || \
	  { echo "clear-design-check failed the bad case without naming its fault"; exit 1; }
	@echo "clear-design-check fails the bad case as it must"

