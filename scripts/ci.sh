#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count of steps passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

# The simulations and the sign-off command's function checks need no layout, so they run beside the
# flow; the checks of the layouts follow it.
beside_flow=(
  model-check
  unit
  reset-rtl
  formal
  leaf-wait
  unit-perm_engine-eco
  throughput-large
  throughput-large-eco
  function-mtb_core
  function-corowa_mtb
  function-mtb_core-eco
  function-corowa_mtb-eco
)
flow=(all)
after_flow=(
  early-mtb_core
  early-corowa_mtb
  flow-ci
  check-flat
  reset-netlist-mtb_core
  scan-mtb_core
  scan-corowa_mtb
  eco-mtb_core
)

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

run_step() {
  local step=$1
  local start
  start=$(date +%s)
  if make "$step" > "$logs/$step.log" 2>&1; then
    echo "PASS $(( $(date +%s) - start ))" > "$logs/$step.result"
  else
    echo "FAIL $(( $(date +%s) - start ))" > "$logs/$step.result"
  fi
}

run_serially() {
  local step
  for step in "$@"; do
    run_step "$step"
  done
}

# Beside the flow: the model, the unit benches and the formal check in one lane, the function checks
# of both revisions in another. Each function check builds several simulations at once, so two side
# by side would not fit in memory.
run_serially model-check unit reset-rtl formal leaf-wait unit-perm_engine-eco throughput-large throughput-large-eco &
side_jobs=$!
run_serially function-mtb_core function-corowa_mtb function-mtb_core-eco function-corowa_mtb-eco &
function_jobs=$!

# After the flow, three lanes; after a failed flow each later step would build the missing layouts
# on its own, so they go one by one.
run_step all
after_jobs=()
if grep -q '^PASS' "$logs/all.result"; then
  run_serially flow-ci eco-mtb_core &
  after_jobs+=($!)
  run_serially check-flat reset-netlist-mtb_core &
  after_jobs+=($!)
  run_serially early-mtb_core early-corowa_mtb scan-mtb_core scan-corowa_mtb &
  after_jobs+=($!)
else
  run_serially "${after_flow[@]}"
fi
wait "$side_jobs" "$function_jobs" "${after_jobs[@]}"

passed=0
failed=0
for step in "${beside_flow[@]}" "${flow[@]}" "${after_flow[@]}"; do
  if [ -f "$logs/$step.result" ]; then
    read -r result seconds < "$logs/$step.result"
  else
    result=FAIL
    seconds=0
  fi
  echo "$result $step ($seconds s)"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "$logs/$step.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
