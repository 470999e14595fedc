#!/usr/bin/env python3
import argparse
import pathlib
import sys

import pending

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
PARTITIONS = [f"u_core{index}" for index in range(6)]

# the specification's bound on the arrivals at a partition's port registers and the top's registers
# that talk to them (ps)
TAP_SKEW_MAX = 30.0

PATH_CLASSES = ["ports", "boundary", "partition", "top"]
TIMING_COUNTS = ["unmatched_constraints", "unannotated_nets"]
TIMING_SUMMARY = [f"{side}_{name}" for side in ("setup", "hold") for name in ("wns", "tns", "violations")]
CLOCK_FIGURES = ["registers", "insertion_min", "insertion_max", "insertion_mean", "skew"]
FLOORPLAN_FIGURES = [f"{level}_{name}" for level in ("mtb_core", "corowa_mtb") for name in (
    "cells", "std_cell_area", "core_area", "block_area_in_core", "utilization", "row_utilization",
    "slvt_cells", "slvt_percent", "slvt_percent_final_checks", "gaps", "gap_min", "gap_max")] + [
    "block_cells", "block_slvt_percent"]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: not a name and a value")
        figures[words[0]] = words[1]
    return figures


def items(build, key):
    """(key, figure, verdict) for every figure; verdict True, False or the reason it is unread."""
    found = []

    def take(key, path, name, passes):
        try:
            figure = float(read_figures(path)[name])
        except (OSError, ValueError, KeyError) as error:
            found.append((key, None, f"unread: {error}"))
            return
        found.append((key, figure, passes(figure)))

    def present(value):
        return True

    for mode in MODES:
        for corner in CORNERS:
            path = build / f"flat_{mode}_{corner}.txt"
            prefix = f"{key}/{mode}/{corner}"
            for name in TIMING_COUNTS:
                take(f"{prefix}/{name}", path, name, lambda value: value == 0)
            for name in TIMING_SUMMARY:
                take(f"{prefix}/{name}", path, name, present)
            for side in ("setup", "hold"):
                for path_class in PATH_CLASSES:
                    name = f"{path_class}_{side}_wns"
                    take(f"{prefix}/{name}", path, name, lambda value: value >= 0)
                    name = f"{path_class}_{side}_violations"
                    take(f"{prefix}/{name}", path, name, present)

    for level in ("mtb_core", "corowa_mtb", "flat"):
        for corner in CORNERS:
            path = build / f"clock_{level}_{corner}.txt"
            prefix = f"{key}/clock/{level}/{corner}"
            clocks = ["clk_core"] if level == "mtb_core" else ["clk_core", "clk_reg"]
            for clock in clocks:
                for name in CLOCK_FIGURES:
                    take(f"{prefix}/{clock}_{name}", path, f"{clock}_{name}", present)
            if level != "corowa_mtb":
                for name in ("memory_lead_min", "memory_lead_max"):
                    take(f"{prefix}/{name}", path, name, present)
            if level != "mtb_core":
                for partition in PARTITIONS:
                    take(f"{prefix}/{partition}_tap_offset", path, f"{partition}_tap_offset", present)
                    # the partition's side at the top alone is its view's whole tree, so only the
                    # flat figures are held to the bound
                    take(f"{prefix}/{partition}_tap_skew", path, f"{partition}_tap_skew",
                         (lambda value: value <= TAP_SKEW_MAX) if level == "flat" else present)
                    if level == "flat":
                        take(f"{prefix}/{partition}_tap_path_skew", path, f"{partition}_tap_path_skew", present)

    for name in FLOORPLAN_FIGURES:
        take(f"{key}/floorplan/{name}", build / "floorplan.txt", name, present)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flat")
    parser.add_argument("--key", default="flat", help="first part of the items' keys, flat-eco for the revision")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows = pending.read_rows(pathlib.Path(args.pending), f"{args.key}/")
    failed = pending.judge(items(pathlib.Path(args.build), args.key), rows, args.pending, 50)
    print(f"flat checks: {failed} failing" if failed else "flat checks: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
