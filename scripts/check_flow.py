#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import pending

# figure in final_checks.txt that must be 0
LAYOUT_COUNTS = ["router_violations", "wiring_faults", "unrouted_nets", "illegal_macros",
                 "unconnected_supply_pins", "open_grid_VDD", "open_grid_VSS"]
SLVT_PERCENT = 28.0
MODES = ["func", "shift"]
MODE_COUNTS = ["unmatched_constraints", "unconstrained_endpoints"]
SLACKS = ["setup_SS", "hold_SS", "setup_FF", "hold_FF"]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def overflow(log):
    """The total overflow of the last congestion table in a global-route log."""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log.read_text(), re.M)
    if not totals:
        raise ValueError("no congestion table")
    return float(totals[-1][2])


def level_items(build, level):
    """(item, figure, passes) for one level; figure None where a report is missing or unread."""
    folder = build / level
    items = []

    def take(item, read, passes):
        try:
            figure = read()
        except (OSError, ValueError, KeyError) as error:
            items.append((item, None, f"unread: {error}"))
            return
        items.append((item, figure, passes(figure)))

    take(f"flow/{level}/overflow", lambda: overflow(folder / "groute.log"), lambda value: value == 0)
    for name in LAYOUT_COUNTS:
        take(f"flow/{level}/{name}", lambda name=name: read_figures(folder / "final_checks.txt")[name],
             lambda value: value == 0)
    take(f"flow/{level}/slvt_percent", lambda: read_figures(folder / "final_checks.txt")["slvt_percent"],
         lambda value: value <= SLVT_PERCENT)
    for mode in MODES:
        for name in MODE_COUNTS:
            take(f"flow/{level}/{mode}/{name}", lambda mode=mode, name=name: read_figures(folder / f"checks_{mode}.txt")[name],
                 lambda value: value == 0)
        for name in SLACKS:
            take(f"flow/{level}/{mode}/{name}", lambda mode=mode, name=name: read_figures(folder / f"checks_{mode}.txt")[name],
                 lambda value: value >= 0)
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    rows = pending.read_rows(pathlib.Path(args.pending), "flow/")
    found = [item for level in args.levels for item in level_items(pathlib.Path(args.build), level)]
    failed = pending.judge(found, rows, args.pending, 45)
    print(f"flow checks: {failed} failing" if failed else "flow checks: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
