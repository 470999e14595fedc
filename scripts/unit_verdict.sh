#!/usr/bin/env bash
# passes only when the log's last counting line reports at least one pass and no failure
set -euo pipefail
log="$1"
if [ ! -s "$log" ]; then
  echo "unit: $log is missing or empty" >&2
  exit 1
fi
line="$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1 || true)"
if [ -z "$line" ]; then
  echo "unit: $log has no closing count" >&2
  tail -n 5 "$log" >&2
  exit 1
fi
passed="${line%% passed*}"
failed="${line#*passed, }"
failed="${failed%% failed*}"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "unit: $log: $line" >&2
  exit 1
fi
echo "unit: $log: $line"
