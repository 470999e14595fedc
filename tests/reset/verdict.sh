#!/usr/bin/env bash
# a pass needs exit status 0 and the bench's own closing pass line; anything else fails, a time-out too
set -uo pipefail
top="$1"
kind="$2"
log="$3"
status="$4"
passes="${5:-no unknown control output}"

if [ ! -s "$log" ]; then
  echo "reset $top $kind: FAIL, $log is missing or empty"
  exit 1
fi

samples="$(grep -E '^samples: ' "$log" | tail -n 1)"
if [ "$status" -eq 0 ] && grep -qx "RESET $top PASS" "$log"; then
  echo "reset $top $kind: PASS, $passes (${samples#samples: })"
  exit 0
fi

if [ "$status" -eq 124 ]; then
  reason="timed out"
elif grep -q "RESET $top FAIL" "$log"; then
  reason="$(grep -E ' unknown in | reads .*reset value|not acknowledged|did not fall|time limit reached|too few samples| ps FAIL ' "$log" \
    | sed -E 's/^ +//' | head -n 8 | paste -sd ';' -)"
elif grep -qx "RESET $top PASS" "$log"; then
  reason="the watch passed, but an assertion or error of the run failed it"
else
  reason="no closing line from the bench"
fi
echo "reset $top $kind: FAIL (exit $status) ${reason:-see $log}, log $log"
exit 1
