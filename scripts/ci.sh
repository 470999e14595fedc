#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count of steps passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

# The simulations and the sign-off command's function checks need no layout, so they run beside the
# flow. The partition's checks start once its layout is done, beside the top's layout, and the GDS
# streams run beside the checks. The shorter simulations wait for the partition's layout too, so that
# no lane beside the flow is much longer than the others.
first=(revision)
beside_flow=(
  model-check
  unit
  reset-rtl
  formal
  function-mtb_core
  function-corowa_mtb
  function-mtb_core-eco
  function-corowa_mtb-eco
)
flow=(layout-mtb_core layout-corowa_mtb)
after_flow=(
  gds-mtb_core
  gds-corowa_mtb
  early-mtb_core
  early-corowa_mtb
  flow-ci
  check-flat
  reset-netlist-mtb_core
  scan-mtb_core
  scan-corowa_mtb
  eco-mtb_core
  throughput-large-eco
  throughput-large
  leaf-wait
  unit-perm_engine-eco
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

passed_step() {
  grep -q '^PASS' "$logs/$1.result" 2>/dev/null
}

# The revision's patched copy is made once, before the lanes that read it.
run_step revision

# Beside the flow: the model, the unit benches and the formal checks in one lane, and the function
# checks in two. Each function check builds several simulations at once (the top's about 13 GB at
# its peak), so no more than two run side by side.
# The function checks run at a lower priority: with their simulations at full priority, the formal
# check's proof of the job credits got 406 s of processor time in its 900 s limit and timed out.
run_serially model-check unit reset-rtl formal &
side_jobs=$!
(
  renice -n 10 -p "$BASHPID" > /dev/null
  run_serially function-corowa_mtb function-mtb_core-eco
) &
function_jobs=$!
(
  renice -n 10 -p "$BASHPID" > /dev/null
  run_serially function-mtb_core function-corowa_mtb-eco
) &
function_eco_jobs=$!

# After a failed layout each later step would build the missing layouts on its own, so they go one by
# one.
run_step layout-mtb_core
after_jobs=()
if passed_step layout-mtb_core; then
  run_serially gds-mtb_core eco-mtb_core &
  after_jobs+=($!)
  run_serially early-mtb_core reset-netlist-mtb_core scan-mtb_core &
  after_jobs+=($!)
  # simulations that need no layout, started here to shorten the lanes beside the flow
  run_serially throughput-large-eco throughput-large leaf-wait unit-perm_engine-eco &
  after_jobs+=($!)
  run_step layout-corowa_mtb
  if passed_step layout-corowa_mtb; then
    # the top's stream merges the partition's GDS, so it waits for that step
    (
      while [ ! -f "$logs/gds-mtb_core.result" ]; do
        sleep 10
      done
      run_step gds-corowa_mtb
    ) &
    after_jobs+=($!)
    run_step flow-ci &
    after_jobs+=($!)
    run_step check-flat &
    after_jobs+=($!)
    run_serially early-corowa_mtb scan-corowa_mtb &
    after_jobs+=($!)
  else
    wait "${after_jobs[@]}"
    after_jobs=()
    run_serially gds-corowa_mtb flow-ci check-flat early-corowa_mtb scan-corowa_mtb
  fi
else
  run_serially "${after_flow[@]}"
fi
wait "$side_jobs" "$function_jobs" "$function_eco_jobs" "${after_jobs[@]}"

passed=0
failed=0
for step in "${first[@]}" "${beside_flow[@]}" "${flow[@]}" "${after_flow[@]}"; do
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
