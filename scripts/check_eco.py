#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MEMORY = re.compile(r"^fakeram")
FLOP = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
# pins by which a cell drives a clock net: buffers, inverters and clock gates
CLOCK_OUTPUTS = {"Y", "GCLK"}


def read_def(path):
    """components as name: (master, place), clock nets as name: [(instance, pin)], and the supply
    nets' wiring as a count of each (net, segment)"""
    components, clock_nets, supply = {}, {}, Counter()
    section = None
    statement = ""
    header = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("SPECIALNETS "):
                section = "specialnets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                statement = f"{statement} {text}" if statement else text
                if statement.endswith(";"):
                    match = COMPONENT.match(statement)
                    if not match:
                        sys.exit(f"{path}: unread component: {statement[:120]}")
                    place = PLACEMENT.search(match.group(3))
                    components[match.group(1)] = (match.group(2), place.groups() if place else None)
                    statement = ""
            elif section == "nets":
                if text.startswith("- "):
                    header = text
                elif header is not None and not text.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    header += " " + text
                elif header is not None:
                    take_net(header, clock_nets)
                    header = None
                if header is not None and header.endswith(";"):
                    take_net(header, clock_nets)
                    header = None
            elif section == "specialnets":
                if text.startswith("- "):
                    supply_net = text.split()[1]
                elif text.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    segment = re.sub(r"^(\+ ROUTED|\+ FIXED|NEW)\s+", "", text).rstrip(" ;")
                    supply[(supply_net, segment)] += 1
    if not components:
        sys.exit(f"{path}: no COMPONENTS section")
    if not clock_nets:
        sys.exit(f"{path}: no net with USE CLOCK")
    if not supply:
        sys.exit(f"{path}: no wiring in SPECIALNETS")
    return components, clock_nets, supply


def take_net(header, clock_nets):
    if "+ USE CLOCK" in header:
        name = header.split()[1]
        clock_nets[name] = CONNECTION.findall(header.split(" + ")[0])


def clock_cells(clock_nets):
    return {instance for pins in clock_nets.values() for instance, pin in pins if pin in CLOCK_OUTPUTS}


def main():
    parser = argparse.ArgumentParser(description="cells that an ECO added, resized or moved, against its limits")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revised", required=True, help="DEF after the ECO")
    parser.add_argument("--max-changed", type=int, default=300, help="most cells added or resized")
    arguments = parser.parse_args()

    base, base_clocks, base_supply = read_def(arguments.base)
    revised, revised_clocks, revised_supply = read_def(arguments.revised)
    logic = lambda components: {name: item for name, item in components.items() if not PHYSICAL.match(item[0])}
    base, revised = logic(base), logic(revised)

    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    kept = sorted(set(base) & set(revised))
    resized = [name for name in kept if base[name][0] != revised[name][0]]
    moved = [name for name in kept if base[name][1] != revised[name][1]]
    flops_moved = [name for name in moved if FLOP.match(base[name][0])]
    memories_moved = [name for name in sorted(set(moved) | set(removed)) if MEMORY.match(base[name][0])]
    supply_changed = sorted((base_supply - revised_supply) + (revised_supply - base_supply))
    new_clock_cells = sorted(clock_cells(revised_clocks) - clock_cells(base_clocks))

    # every added flop hangs on a clock net that the base already had
    leaf_of = {instance: net for net, pins in revised_clocks.items() for instance, pin in pins if pin == "CLK"}
    added_flops = [name for name in added if FLOP.match(revised[name][0])]
    off_leaf = [name for name in added_flops if leaf_of.get(name) not in base_clocks]

    changed = len(added) + len(resized)
    rows = [
        ("cells added", len(added), None),
        ("cells resized", len(resized), None),
        ("cells added or resized", changed, changed <= arguments.max_changed),
        ("cells removed", len(removed), None),
        ("cells moved", len(moved), None),
        ("flops added", len(added_flops), None),
        ("flops moved", len(flops_moved), not flops_moved),
        ("new clock tree cells", len(new_clock_cells), not new_clock_cells),
        ("added flops off the base's clock nets", len(off_leaf), not off_leaf),
        ("memories moved or removed", len(memories_moved), not memories_moved),
        ("supply wiring segments in the base", sum(base_supply.values()), None),
        ("supply wiring segments changed", len(supply_changed), not supply_changed),
    ]
    for label, figure, passes in rows:
        verdict = "" if passes is None else ("PASS" if passes else "FAIL")
        print(f"{label:40s} {figure:8d} {verdict}")
    for label, names in (("moved flop", flops_moved), ("new clock cell", new_clock_cells), ("off leaf", off_leaf),
                         ("moved memory", memories_moved), ("supply wiring", [" ".join(item) for item in supply_changed]),
                         ("moved", sorted(set(moved) - set(flops_moved))), ("removed", removed)):
        for name in names[:40]:
            print(f"{label}: {name}")
    if changed > arguments.max_changed or flops_moved or new_clock_cells or off_leaf or memories_moved or supply_changed:
        print("ECO CHECK FAIL")
        return 1
    print("ECO CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
