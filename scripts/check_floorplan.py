#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import pathlib
import re
import sys

import pending

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# the specification's targets
SLVT_SHARE_MAX = 28.0
TARGETS = {
    "mtb_core": {
        "utilization": 62.0,
        "utilization_tolerance": 4.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
    },
    "corowa_mtb": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": 8,
        "partitions": 6,
        "channel_max": 12.0,
    },
}

SPARE_MASTERS = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif words[0] == "END" and len(words) > 1 and words[1] == name and pin is None:
                    name = None
                elif name is None:
                    if words[0] == "SIZE" and site is not None:
                        sites[site] = (float(words[1]), float(words[3]))
                        site = None
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros, sites


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    design["rows"] = [
        (m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)))
        for m in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M)
    ]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = []
        for layer, x0, y0, x1, y1 in layers:
            if place:
                ox, oy = int(place.group(2)), int(place.group(3))
                shapes.append((layer, ox + int(x0), oy + int(y0), ox + int(x1), oy + int(y1)))
            else:
                shapes.append((layer, None, None, None, None))
        pins[unescape(words[1])] = {"special": "+ SPECIAL" in statement, "shapes": shapes}
    design["pins"] = pins
    nets = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        # the connections alone: a routed net's wiring follows them, with points in the same brackets
        connections = statement.split(" + ")[0]
        nets[name] = [(unescape(c), unescape(p)) for c, p in re.findall(r"\( (\S+) (\S+) \)", connections)]
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", text[text.find("SPECIALNETS"):]))
    return design


def read_settings(level):
    settings = {}
    statement = ""
    with open(os.path.join("flow", level, "setup.tcl")) as setup:
        for line in setup:
            # a braced value may go on over several lines
            statement = (statement + " " + line.strip()).strip()
            if statement.count("{") > statement.count("}"):
                continue
            match = re.match(r"set (\w+) (.+)$", statement)
            if match:
                settings[match.group(1)] = match.group(2).strip()
            statement = ""
    return settings


class Checker:
    """Counts the checks; a failing check with a figure stands as pending if a row of the pending list
    (key floorplan/LEVEL/LABEL) matches it, and a row under which nothing fails is a failure."""

    def __init__(self, prefix, rows, source):
        self.passed = 0
        self.failed = 0
        self.prefix = prefix
        self.rows = rows
        self.source = source
        self.used = set()

    def check(self, ok, label, detail, figure=None):
        key = "%s/%s" % (self.prefix, label)
        rows = [row for row in self.rows if fnmatch.fnmatchcase(key, row)]
        if ok:
            print("PASS %s: %s" % (label, detail))
            self.passed += 1
        elif rows and figure is not None:
            self.used.update(rows)
            print("PENDING %s: %s (%s)" % (label, detail, self.rows[rows[0]]))
        else:
            print("FAIL %s: %s" % (label, detail))
            self.failed += 1

    def close(self):
        for row in sorted(set(self.rows) - self.used):
            print("FAIL %s: listed in %s, but nothing under it fails" % (row, self.source))
            self.failed += 1


def standard_cells(design, macros):
    for name, comp in design["components"].items():
        master = macros.get(comp["master"])
        if master is None:
            raise SystemExit("no LEF for %s (%s)" % (comp["master"], name))
        if master["class"].startswith("CORE") and not comp["master"].startswith(SPARE_MASTERS):
            yield name, comp, master


def block_instances(design, macros):
    return {n: c for n, c in design["components"].items() if macros[c["master"]]["class"].startswith("BLOCK")}


def outline_box(comp, master, dbu):
    width, height = (round(v * dbu) for v in master["size"])
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["origin"]
    return (x, y, x + width, y + height)


def trace_chains(design, macros, chain_count):
    nets = design["nets"]
    comps = design["components"]
    net_of = {}
    for net, pins in nets.items():
        for comp, pin in pins:
            net_of[(comp, pin)] = net
    driver = {}
    for net, pins in nets.items():
        for comp, pin in pins:
            if comp == "PIN":
                if pin in design["pins"]:
                    continue
            elif macros[comps[comp]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (comp, pin)

    def clock_root(net):
        for _ in range(64):
            ports = [p for c, p in nets.get(net, []) if c == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            comp, _pin = driver[net]
            master = comps[comp]["master"]
            if master.startswith("ICG"):
                net = net_of.get((comp, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((comp, "A"))
            else:
                return None
        return None

    # the next scan input behind a net, through the buffers and inverters that repair may have put there
    def next_stage(net, port, depth=0):
        found = []
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                if pin == port:
                    found.append(("port", None, None))
                continue
            master = comps[comp]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", comp, net_of.get((comp, "QN"))))
            elif macros[master]["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                found.append(("block", comp, net_of.get((comp, pin.replace("scan_in", "scan_out")))))
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and depth < 256:
                found.extend(next_stage(net_of.get((comp, "Y")), port, depth + 1))
        return found

    chains = []
    for index in range(chain_count):
        port = "scan_out[%d]" % index
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        flops = []
        blocks = 0
        complete = False
        branched = False
        for _ in range(len(comps) + 1):
            found = next_stage(net, port)
            if len(found) != 1:
                branched = len(found) > 1
                break
            kind, comp, net = found[0]
            if kind == "port":
                complete = True
                break
            if kind == "flop":
                flops.append(comp)
            else:
                blocks += 1
        domains = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
        chains.append({"index": index, "flops": flops, "blocks": blocks, "complete": complete and not branched,
                       "domains": domains})
    return chains


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", help="first part of the items' keys, floorplan/LEVEL by default")
    parser.add_argument("def_file")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.level)
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(PLATFORM, "lef", "%s.lef" % m) for m in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64")]
    macros, sites = read_lef(lefs + args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = design["die"]
    prefix = args.key or "floorplan/%s" % args.level
    rows = pending.read_rows(pathlib.Path(args.pending), prefix + "/")
    result = Checker(prefix, rows, args.pending)

    # placement
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    result.check(not unplaced, "placement", "%d unplaced instances" % len(unplaced))

    # utilization of the rows that the memories and their halos leave
    row_area = 0.0
    for site, count_x, count_y, _step in design["rows"]:
        width, height = sites[site]
        row_area += count_x * count_y * width * height
    tap_area = sum(
        macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
        for c in design["components"].values()
        if c["master"].startswith("TAPCELL")
    )
    cells = list(standard_cells(design, macros))
    cell_area = sum(m["size"][0] * m["size"][1] for _n, _c, m in cells)
    utilization = 100.0 * cell_area / (row_area - tap_area)
    if "utilization" in target:
        result.check(
            abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
            "utilization",
            "%.1f%% of the free rows (%.0f of %.0f um2), target %.0f%% within %.0f points"
            % (utilization, cell_area, row_area - tap_area, target["utilization"], target["utilization_tolerance"]),
            round(utilization, 1),
        )
    else:
        print("INFO utilization: %.1f%% of the free rows (%.0f of %.0f um2)" % (utilization, cell_area, row_area - tap_area))

    # threshold voltage mix
    slvt = sum(1 for _n, c, _m in cells if c["master"].endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    result.check(share <= SLVT_SHARE_MAX, "slvt share", "%d of %d cells, %.1f%% (at most %.0f%%)" % (slvt, len(cells), share, SLVT_SHARE_MAX))

    # keep-outs around the macros and partitions
    halo_x = round(float(settings["halo_x"]) * dbu)
    halo_y = round(float(settings["halo_y"]) * dbu)
    blocks = block_instances(design, macros)
    keepouts = []
    for name, comp in blocks.items():
        x0, y0, x1, y1 = outline_box(comp, macros[comp["master"]], dbu)
        keepouts.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    for name, comp, master in cells:
        if comp["origin"] is None:
            continue
        x0, y0, x1, y1 = outline_box(comp, master, dbu)
        for block, bx0, by0, bx1, by1 in keepouts:
            if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                intruders.append((name, block))
    result.check(
        not intruders,
        "keep-outs",
        "%d cells inside a halo of %.1f x %.1f um%s"
        % (len(intruders), halo_x / dbu, halo_y / dbu, " (%s in %s)" % intruders[0] if intruders else ""),
    )

    # macros: orientation and flush placement
    outside = []
    for name, comp in blocks.items():
        x0, y0, x1, y1 = outline_box(comp, macros[comp["master"]], dbu)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            outside.append(name)
    result.check(not outside, "macros inside the outline", "%d outside" % len(outside))
    if args.level == "mtb_core":
        expected = {"fakeram_256x64": ("FN", "west", 2), "fakeram7_64x256": ("N", "east", 1), "fakeram7_128x64": ("N", "east", 1)}
        for master, (orient, edge, count) in expected.items():
            found = {n: c for n, c in blocks.items() if c["master"] == master}
            boxes = [outline_box(c, macros[master], dbu) for c in found.values()]
            flush = all(b[0] == die[0] if edge == "west" else b[2] == die[2] for b in boxes)
            result.check(
                len(found) == count and all(c["orient"] == orient for c in found.values()) and flush,
                "macro %s" % master,
                "%d placed, orientations %s, flush with the %s edge: %s"
                % (len(found), sorted({c["orient"] for c in found.values()}), edge, "yes" if flush else "no"),
            )
    else:
        cores = sorted((outline_box(c, macros[c["master"]], dbu), n, c) for n, c in blocks.items() if c["master"] == "mtb_core")
        result.check(
            len(cores) == target["partitions"] and all(c["orient"] == "N" and box[1] == die[1] for box, _n, c in cores),
            "partitions",
            "%d in R0 on the south edge" % len(cores),
        )
        gaps = [(cores[i + 1][0][0] - cores[i][0][2]) / dbu for i in range(len(cores) - 1)]
        result.check(
            bool(gaps) and max(gaps) <= target["channel_max"],
            "channels",
            "widths %s um (at most %.0f)" % (", ".join("%.2f" % g for g in gaps), target["channel_max"]),
        )
        west_end = float(settings["west_end"])
        # the floorplan rounds each partition's x up to a whole M5 pitch (48 nm)
        first_x = cores[0][0][0] / dbu if cores else -1
        result.check(
            bool(cores) and west_end <= first_x < west_end + 0.048,
            "west end",
            "first partition at x = %.3f um (%.0f planned, up to one M5 pitch more)" % (first_x, west_end),
        )

    # pins: signal pins on their edges and layers, supply pins on the level's top supply layer
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            layers = {s[0] for s in pin["shapes"]}
            if layers != {target["supply_layer"]}:
                misplaced.append("%s on %s" % (name, ",".join(sorted(layers))))
            continue
        if not pin["shapes"] or pin["shapes"][0][1] is None:
            misplaced.append("%s unplaced" % name)
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if args.level == "mtb_core":
            good = layer == settings["pin_layer"] and y1 == die[3]
        elif name.startswith("row_"):
            good = layer == "M5" and y1 == die[3] and x1 <= round(float(settings["west_end"]) * dbu)
        else:
            good = layer == "M4" and x0 == die[0]
        if not good:
            misplaced.append("%s on %s at (%.2f, %.2f)" % (name, layer, x0 / dbu, y0 / dbu))
    result.check(not misplaced, "pins", "%d misplaced%s" % (len(misplaced), " (%s)" % misplaced[0] if misplaced else ""))

    # routing layers of the flow's settings, and power on its own layers
    top_layer = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    result.check(
        top_layer == target["top_layer"] and clock_top == target["top_layer"],
        "routing layers",
        "signal %s, clock %s (top %s)" % (settings["signal_layers"], settings["clock_layers"], target["top_layer"]),
    )
    supply_top = max(design["special_layers"], key=lambda layer: int(layer[1:]), default="none")
    result.check(supply_top == target["supply_layer"], "power layers", "%s, top %s" % (",".join(sorted(design["special_layers"])), supply_top))

    # scan: every flop a muxed scan flop on one chain, one clock domain a chain
    excluded = settings.get("scan_excluded", "{}").strip("{}").split()
    plain = [n for n, c, _m in cells if c["master"].startswith("DFFHQN")]
    kept = [n for n in plain if any(fnmatch.fnmatchcase(n.replace("\\", ""), pattern) for pattern in excluded)]
    result.check(
        len(plain) == len(kept),
        "scan flops",
        "%d flops left without scan, %d of them excluded by the settings" % (len(plain), len(kept)),
    )
    chains = trace_chains(design, macros, target["chains"])
    flops = sum(1 for _n, c, _m in cells if c["master"].startswith("SDFH"))
    chained = [f for chain in chains for f in chain["flops"]]
    for chain in chains:
        result.check(
            chain["complete"] and len(chain["domains"]) == 1 and None not in chain["domains"],
            "chain %d" % chain["index"],
            "%d flops, %d partitions, clock %s, %s"
            % (len(chain["flops"]), chain["blocks"], "/".join(sorted(str(d) for d in chain["domains"])),
               "scan_in to scan_out" if chain["complete"] else "broken"),
        )
    result.check(
        len(chained) == flops and len(set(chained)) == len(chained),
        "chain coverage",
        "%d of %d scan flops on the chains, %d twice" % (len(set(chained)), flops, len(chained) - len(set(chained))),
    )

    result.close()
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
