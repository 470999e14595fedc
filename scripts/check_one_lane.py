#!/usr/bin/env python3
"""The one-lane rate: the runs of the revision with every core at one lane, judged against 60 cycles a permutation.

Each log (one S) gives three items: the bench's own figure, the figure of the block's done pulses, and the
count of the bench's errors other than those two figures' own. A log that does not reach the bench's verdict,
or lacks a figure, fails unread; a miss stands as pending only under a row of the pending list.
"""
import argparse
import pathlib
import re
import sys

import pending

# the specification's rate with one lane (Requirements, Function), block cycles a permutation
LIMIT = 60.0

# the errors that the two rate figures raise themselves
RATE_ERRORS = [re.compile(r"ERROR [\d.]+ cycles per permutation at S = \d+, above \d+$"),
               re.compile(r"ERROR [\d.]+ block cycles a permutation with one lane, above \d+$")]


def log_items(log, key):
    items = []
    try:
        lines = log.read_text().splitlines()
    except OSError as error:
        return [(f"{key}/{name}", None, f"unread: {error}") for name in ("bench", "pulses", "errors")]

    bench = [float(match.group(1)) for line in lines
             if (match := re.fullmatch(r"FIGURE cycles_per_permutation ([\d.]+)", line))]
    block = [float(match.group(1)) for line in lines
             if (match := re.match(r"RATE block: ([\d.]+) cycles a permutation", line))]
    errors = [line for line in lines if re.match(r"[\d.]+ ns ERROR ", line)]
    others = [line for line in errors if not any(pattern.search(line) for pattern in RATE_ERRORS)]
    # a pass is the log's last line, as the bench prints it; a failure is the simulator's fatal message,
    # which counts the errors, followed by its stop
    ends = [line for line in lines if line.strip() and not line.startswith("- ")]
    verdicts = [line for line in ends if "BENCH PASS" in line or "BENCH FAIL" in line]
    ended = bool(ends) and ends[-1] == "BENCH PASS" and len(verdicts) == 1 and not errors
    counted = [re.search(r"BENCH FAIL: (\d+) errors$", line) for line in verdicts]
    ended = ended or (len(counted) == 1 and bool(counted[0]) and int(counted[0].group(1)) == len(errors))

    for name, figures in (("bench", bench), ("pulses", block)):
        if len(figures) != 1:
            items.append((f"{key}/{name}", None, f"{len(figures)} figures in {log}"))
        else:
            items.append((f"{key}/{name}", figures[0], figures[0] <= LIMIT))
    if not ended:
        items.append((f"{key}/errors", None, f"{log} does not end in the bench's verdict with its error count"))
    else:
        items.append((f"{key}/errors", float(len(others)), not others or "; ".join(others[:3])))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("logs", nargs="+", help="one log per S, named sS.log")
    args = parser.parse_args()

    rows = pending.read_rows(pathlib.Path(args.pending), "one-lane/")
    found = []
    for log in map(pathlib.Path, args.logs):
        match = re.fullmatch(r"s(\d+)\.log", log.name)
        if not match:
            print(f"one lane: {log} is not named sS.log", file=sys.stderr)
            return 1
        found += log_items(log, f"one-lane/s{match.group(1)}")
    failed = pending.judge(found, rows, args.pending, 24)
    print(f"one-lane checks: {failed} failing" if failed else "one-lane checks: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
