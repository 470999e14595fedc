#!/usr/bin/env bash
# passes only when a testbench log ends in BENCH PASS, with a figure and no failure
set -euo pipefail
log="$1"
if [ ! -s "$log" ]; then
  echo "bench: $log is missing or empty" >&2
  exit 1
fi
last="$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1 || true)"
figure="$(grep -E '^FIGURE cycles_per_permutation [0-9.]+$' "$log" | tail -n 1 || true)"
if grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ] || [ -z "$figure" ]; then
  echo "bench: $log does not pass" >&2
  tail -n 5 "$log" >&2
  exit 1
fi
echo "bench: $log: ${figure#FIGURE }"
