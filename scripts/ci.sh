#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count of steps passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  model-check
  unit
  reset-rtl
  function-mtb_core
  function-corowa_mtb
  all
  early-mtb_core
  early-corowa_mtb
  flow-ci
  check-flat
  reset-netlist-mtb_core
  scan-mtb_core
  scan-corowa_mtb
)

mkdir -p build/ci
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 30 "build/ci/$step.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
