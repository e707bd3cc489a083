#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and check the tile protocol models
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-3}
mkdir -p "$work"

# Each verifier must end with "No error found" and a state count, or the run fails.
status=0
for model in ckb_messages ckb_allocator; do
  rumur --threads "$threads" --deadlock-detection stuck \
    --output "$work/$model.c" "$here/$model.m"
  gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread

  start=$(date +%s)
  set +e
  timeout 300 "$work/$model" > "$work/$model.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$model.log" || true)
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$work/$model.log" && [ -n "$summary" ]; then
    echo "PASS $model:$summary (${seconds} s wall)"
  else
    echo "FAIL $model: exit $code after ${seconds} s, see $work/$model.log"
    grep -A3 'error trace for' "$work/$model.log" || true
    status=1
  fi
done
exit $status
