#!/usr/bin/env python3
"""Resistor model of the top's supply path into each partition, from the top's DEF.

The static drop analysis of sign-off joins a hard block's supply at the middle of each of its pin
shapes, so a partition's whole current leaves the top's grid there. This model takes one supply
net, the top's M7 straps over a partition, its M8 straps and its M9 straps (held at the supply, as
sign-off feeds them), the partition's M6 pins from its LEF, and the via arrays at every crossing,
and gives the drop at the partition's terminal. It is a design aid for choosing strap positions;
sign-off's own IR check decides.

Sheet resistances and via resistances are the kit's: the per-micron values of the platform's
setRC.tcl at each layer's minimum width (M8 and M9 have none there, and take M7's).

    python3 scripts/supply_model.py --def build/corowa_mtb/floorplan.def \
        --lef build/mtb_core/views/mtb_core.lef --milliwatts 69.4
"""
import argparse
import re
import sys

import numpy as np

VOLTS = 0.7
# ohms a square (layers) and ohms a cut (vias), from setRC.tcl at the minimum widths
SHEET = {"M6": 0.0118619 * 32, "M7": 0.0125311 * 32, "M8": 0.0125311 * 32, "M9": 0.0125311 * 32}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
CUT_PITCH = {"V6": 0.078, "V7": 0.078, "V8": 0.114}
CUT_SIZE = {"V6": 0.032, "V7": 0.032, "V8": 0.040}


def read_def(path, net):
    """Partitions' origins and the net's vertical M7, horizontal M8 and vertical M9 straps."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    parts = [(name, int(x) / units, int(y) / units) for name, x, y in
             re.findall(r"- (\S+) mtb_core \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)]
    special = text[text.index("\nSPECIALNETS"):]
    match = re.search(r"\n    - %s\b(.*?)(?=\n    - |\nEND SPECIALNETS)" % re.escape(net), special, re.S)
    if not match:
        sys.exit("no special net %s in %s" % (net, path))
    straps = {"M7": [], "M8": [], "M9": []}
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(M[789]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", match.group(1)):
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        width = int(width) / units
        if layer == "M8" and y0 == y1:
            straps[layer].append((y0, width, min(x0, x1), max(x0, x1)))
        elif layer != "M8" and x0 == x1:
            straps[layer].append((x0, width, min(y0, y1), max(y0, y1)))
    if not parts or not all(straps.values()):
        sys.exit("no partitions or no M7, M8 or M9 straps of %s in %s" % (net, path))
    return parts, straps


def read_pins(path, net):
    """The partition's pin shapes of the net on M6, and its width."""
    text = open(path).read()
    pin = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not pin or not size:
        sys.exit("no pin %s or no size in %s" % (net, path))
    shapes = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M6":
            x0, y0, x1, y1 = map(float, words[1:5])
            shapes.append((x0, x1, (y0 + y1) / 2, y1 - y0))
    if not shapes:
        sys.exit("no M6 shapes of %s in %s" % (net, path))
    return shapes, float(size.group(1))


def cuts(layer, width_a, width_b):
    """Cuts of a via array over the crossing of two straps."""
    pitch, size = CUT_PITCH[layer], CUT_SIZE[layer]
    return (int((width_a - size) / pitch) + 1) * (int((width_b - size) / pitch) + 1)


def partition_drop(origin, width, shapes, straps, amps):
    ox, oy = origin
    middle = ox + width / 2
    reach = 60.0
    m7 = [s for s in straps["M7"] if ox - reach < s[0] < ox + width + reach]
    m9 = [s for s in straps["M9"] if ox - reach < s[0] < ox + width + reach]
    m8 = [s for s in straps["M8"] if s[3] > ox - reach and s[2] < ox + width + reach]
    nodes = {}
    edges = []

    def node(key):
        return nodes.setdefault(key, len(nodes))

    for x0, x1, y, thick in shapes:
        y += oy
        xs = sorted({x for x, _, ylo, yhi in m7 if ox + x0 <= x <= ox + x1 and ylo <= y <= yhi} | {middle})
        for a, b in zip(xs, xs[1:]):
            edges.append((node(("M6", a, y)), node(("M6", b, y)), (b - a) / thick * SHEET["M6"]))
        for x, w7, ylo, yhi in m7:
            if x in xs:
                edges.append((node(("M6", x, y)), node(("M7", x, y)), CUT["V6"] / cuts("V6", w7, thick)))
        edges.append((node(("M6", middle, y)), node("terminal"), 1e-6))
    for x, w7, ylo, yhi in m7:
        ys = sorted({oy + s[2] for s in shapes if ylo <= oy + s[2] <= yhi} |
                    {y for y, _, xlo, xhi in m8 if xlo <= x <= xhi and ylo <= y <= yhi})
        for a, b in zip(ys, ys[1:]):
            edges.append((node(("M7", x, a)), node(("M7", x, b)), (b - a) / w7 * SHEET["M7"]))
        for y, w8, xlo, xhi in m8:
            if y in ys:
                edges.append((node(("M7", x, y)), node(("M8", x, y)), CUT["V7"] / cuts("V7", w7, w8)))
    held = set()
    for y, w8, xlo, xhi in m8:
        xs = sorted({x for x, _, ylo, yhi in m7 + m9 if xlo <= x <= xhi and ylo <= y <= yhi})
        for a, b in zip(xs, xs[1:]):
            edges.append((node(("M8", a, y)), node(("M8", b, y)), (b - a) / w8 * SHEET["M8"]))
        for x, w9, ylo, yhi in m9:
            if x in xs:
                edges.append((node(("M8", x, y)), node(("M9", x, y)), CUT["V8"] / cuts("V8", w8, w9)))
                held.add(node(("M9", x, y)))
    count = len(nodes)
    conductance = np.zeros((count, count))
    for a, b, ohms in edges:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    free = [i for i in range(count) if i not in held]
    current = np.zeros(len(free))
    terminal = free.index(nodes["terminal"])
    current[terminal] = amps
    drop = np.linalg.solve(conductance[np.ix_(free, free)], current)
    return drop[terminal]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--milliwatts", type=float, required=True, help="power of one partition")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()
    amps = args.milliwatts / 1000.0 / VOLTS
    for net in args.nets.split(","):
        parts, straps = read_def(args.def_file, net)
        shapes, width = read_pins(args.lef, net)
        for name, x, y in parts:
            drop = partition_drop((x, y), width, shapes, straps, amps)
            print("%s %s %.2f mV %.2f%%" % (net, name, drop * 1000.0, drop / VOLTS * 100.0))


if __name__ == "__main__":
    main()
