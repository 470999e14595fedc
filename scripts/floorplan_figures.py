#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from check_floorplan import read_lef

SPARE_MASTERS = ("TAPCELL", "FILLER", "DECAP")
LEVELS = ["mtb_core", "corowa_mtb"]
PARTITIONS = 6


def read_placement(path):
    """Die, rows and placed components of a DEF; the nets and wires after the components are not read."""
    design = {"rows": [], "components": {}}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place:
                    design["components"][words[1].replace("\\", "")] = (
                        words[2], int(place.group(1)), int(place.group(2)), place.group(3))
                statement = ""
    if "dbu" not in design or "die" not in design or not design["components"]:
        raise ValueError(f"{path}: no units, die or components")
    return design


def box_of(component, macros, dbu):
    master, x, y, orient = component
    width, height = (round(v * dbu) for v in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def level_figures(level, design, macros, sites):
    dbu = design["dbu"]
    figures = {}
    lines = []

    # standard cells as the flow counts them: tie cells, fill and taps left out
    cells = [(name, c) for name, c in design["components"].items()
             if macros[c[0]]["class"] == "CORE" and not c[0].startswith(SPARE_MASTERS)]
    cell_area = sum(macros[c[0]]["size"][0] * macros[c[0]]["size"][1] for _name, c in cells)
    tap_area = sum(macros[c[0]]["size"][0] * macros[c[0]]["size"][1]
                   for c in design["components"].values() if c[0].startswith("TAPCELL"))
    blocks = {name: box_of(c, macros, dbu) for name, c in design["components"].items()
              if macros[c[0]]["class"].startswith("BLOCK")}

    # core: the box around the rows, less the memories or partitions inside it
    row_area = 0.0
    row_boxes = []
    for site, x, y, count_x, count_y in design["rows"]:
        width, height = sites[site]
        row_area += count_x * count_y * width * height
        row_boxes.append((x, y, x + round(count_x * width * dbu), y + round(count_y * height * dbu)))
    core = [min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    block_area = sum(max(0, overlap(b[0], b[2], core[0], core[2])) * max(0, overlap(b[1], b[3], core[1], core[3]))
                     for b in blocks.values()) / dbu ** 2
    figures["cells"] = len(cells)
    figures["std_cell_area"] = round(cell_area, 1)
    figures["core_area"] = round(core_area, 1)
    figures["block_area_in_core"] = round(block_area, 1)
    figures["utilization"] = round(100 * cell_area / (core_area - block_area), 1)
    figures["row_utilization"] = round(100 * cell_area / (row_area - tap_area), 1)
    slvt = sum(1 for _name, c in cells if c[0].endswith("_SL"))
    figures["slvt_cells"] = slvt
    figures["slvt_percent"] = round(100 * slvt / len(cells), 1)

    # gaps between blocks that face each other, with no block between them
    gaps = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                if overlap(a[other], a[other + 2], b[other], b[other + 2]) <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                between = any(
                    c is not a and c is not b and c[axis] >= low[axis + 2] and c[axis + 2] <= high[axis]
                    and overlap(c[other], c[other + 2], max(a[other], b[other]), min(a[other + 2], b[other + 2])) > 0
                    for c in blocks.values())
                if gap >= 0 and not between:
                    gaps.append((gap / dbu, "x" if axis == 0 else "y", first, second))
    if level == "corowa_mtb":
        # the channel east of the last partition, up to the outline
        last = max(names, key=lambda name: blocks[name][0])
        gaps.append(((design["die"][2] - blocks[last][2]) / dbu, "x", last, "outline"))
    for gap, axis, first, second in sorted(gaps, key=lambda item: (item[2], item[3])):
        lines.append(f"{level}: {first} to {second}, {gap:.3f} um along {axis}")
    figures["gaps"] = len(gaps)
    figures["gap_min"] = round(min(g[0] for g in gaps), 3) if gaps else "none"
    figures["gap_max"] = round(max(g[0] for g in gaps), 3) if gaps else "none"
    return figures, lines


def final_slvt(folder):
    for line in (folder / "final_checks.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "slvt_percent":
            return float(words[1])
    raise ValueError(f"no slvt_percent in {folder / 'final_checks.txt'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    figures = {}
    lines = []
    for level in LEVELS:
        folder = build / level
        # The partition's abstract is taken from this build folder, since the list keeps the path
        # of the build that ran the final stage.
        lefs = [str(build / "mtb_core" / "views" / "mtb_core.lef") if pathlib.Path(path).name == "mtb_core.lef" else path
                for path in (folder / "final" / "lef.list").read_text().split()]
        macros, sites = read_lef(lefs)
        design = read_placement(folder / "final" / f"{level}.def")
        level_values, level_lines = level_figures(level, design, macros, sites)
        figures.update({f"{level}_{name}": value for name, value in level_values.items()})
        figures[f"{level}_slvt_percent_final_checks"] = final_slvt(folder)
        lines += level_lines

    # the whole block: the top's cells and six partitions
    cells = figures["corowa_mtb_cells"] + PARTITIONS * figures["mtb_core_cells"]
    slvt = figures["corowa_mtb_slvt_cells"] + PARTITIONS * figures["mtb_core_slvt_cells"]
    figures["block_cells"] = cells
    figures["block_slvt_percent"] = round(100 * slvt / cells, 1)

    with open(args.out, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
    for line in lines:
        print(line)
    for name, value in figures.items():
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
