#!/usr/bin/env bash
# ==============================================================================
# ci.sh   Every step that CI runs, with a pass and fail count
# ==============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" || true
}

# Reference model and generated cases
step model-test make model-test
step cases-check make cases-check

# Pin table of the integration notes against the committed pin order
step integration-pins make integration-pins-check integration-pins-bad

# Exit status of the sign-off target on failed and passing steps
step signoff-status make signoff-status

# Sign-off of the 1.0 GHz product's lane RTL and bench, which runs the lane
# inside the release copy of the top's RTL. The base levels keep release
# 1.0's RTL and are no longer signed off; the products' tops follow below.
step bench-lane bash -c "make clear-tb eco-platform && \
  signoff run signoff/ckb_lane_clear.toml --only lock,design,bench,coverage,mutants"

# The bench's AXI4-Lite edge checks on their bad RTL copies
step bench-bad make sim-bad

# A spill behind a due pop while one-beat hits stream, on the release bench
# at eight and six lanes, and at eight lanes on the release copy without
# the pop's table priority, where the run must fail
step bench-pop-spill bash -c "make clear-tb-pop-spill clear-tb-bad-pop-spill && \
  make -f tools/lanes6_bench.mk lanes6-pop-spill"

# Release 1.1 RTL and bench copies, the reset check of its payload with its
# bad case, and sign-off of its RTL and bench
step clear-rtl make clear-lint clear-design-check clear-design-check-bad checks-reset-clear \
  checks-reset-clear-bad
step bench-top-clear bash -c "make clear-tb eco-platform && signoff run signoff/ckb_top_clear.toml \
  --only lock,design,bench,coverage,mutants"

# Lane through global placement, its floorplan check and equivalence
step lane-flow make lane-ci

# Early sign-off of constraints and taps at both levels
step early-lane signoff run signoff/ckb_lane.toml --early build/lane/ckb_lane_placed.def
step early-top bash -c "make top-synth && signoff run signoff/ckb_top.toml --early build/top/synth/ckb_top.v"

# The 1.1 GHz grade: its design descriptions, sign-off's lock and design
# checks of both levels, and the early check of its lane through placement
step fast-design make fast-design-check
step lock-fast bash -c "make clear-tb eco-platform && \
  signoff run signoff/ckb_lane_fast.toml --only lock,design && \
  signoff run signoff/ckb_top_fast.toml --only lock,design"
step early-lane-fast bash -c "make fast-lane-def && \
  signoff run signoff/ckb_lane_fast.toml --early build/fast/lane/ckb_lane_placed.def"

# The six-lane derivative: its RTL copy and design description with their
# bad cases, sign-off's RTL and bench checks on the six-lane RTL, and the
# early check of its synthesized top, which reads the placed lane's abstract
step lanes6-design make lanes6-design-check lanes6-design-check-bad
step bench-top-lanes6 bash -c "make eco-platform && \
  signoff run signoff/ckb_top_lanes6.toml --only lock,design,bench,coverage,mutants"
step early-top-lanes6 bash -c "make lane-abstract && make lanes6-top-synth TOP_LANE_VIEWS=$PWD/build/lane/abstract && \
  signoff run signoff/ckb_top_lanes6.toml --early build/lanes6/top/synth/ckb_top.v"

# The threshold-swap check of the six-lane top's closing ECO on its cases
step vt-swap make vt-swap-cases

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
