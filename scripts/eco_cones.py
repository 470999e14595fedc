#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bB]([01])$")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*(\w+)")
FUNCTION = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"")

# registers, latches and clock gates end a cone, as do the memories
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
# pins that carry no function in the functional mode: clocks, and scan, whose enable is held low
UNTIMED_PINS = {"CLK", "clk", "SE", "SI"}
HELD_LOW = {"scan_en"}
SIZE = re.compile(r"x[0-9p]+f?(DC)?_ASAP7_75t_(L|R|SL)$")

# random patterns a net is simulated with, and the fewest ones or zeros of a net that may stand in
# for another: rarer nets agree by chance
PATTERNS = 8192
LEAST_ONES = 64


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def kind(master):
    return SIZE.sub("", master)


def read_lef_pins(paths):
    """master to {pin: direction}, and the set of block masters"""
    pins, blocks = {}, set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins, blocks


def read_functions(paths):
    """cell kind to {output pin: compiled function of the input pins}"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell = text[match.end():end]
            outputs = {}
            pins = list(PIN.finditer(cell))
            for number, pin in enumerate(pins):
                block = cell[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(cell)]
                direction = DIRECTION.search(block)
                function = FUNCTION.search(block)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
                    outputs[pin.group(1)] = compile(expression, f"{match.group(1)}/{pin.group(1)}", "eval")
            if outputs:
                functions.setdefault(kind(match.group(1)), outputs)
    return functions


class Netlist:
    def __init__(self, path, lef_pins, blocks):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.path = path
        self.inputs, self.outputs = set(), set()
        for direction, msb, lsb, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = bare(name)
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = bare(name)
            directions = lef_pins.get(master)
            if directions is None:
                sys.exit(f"{path}: {name} is a {master}, which no LEF defines")
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                if value.startswith("{"):
                    nets = [bare(item) for item in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = bare(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.assigns = {bare(left): bare(right) for left, right in ASSIGN.findall(body)}
        self.blocks = blocks
        self.lef_pins = lef_pins
        self.values = {}

    def storage(self, name):
        master = self.cells[name][0]
        return master in self.blocks or bool(STORAGE.match(master))

    def inputs_of(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) != "OUTPUT")

    def leaf(self, net):
        """what stands behind a net that ends a cone, or None where logic drives it"""
        net = self.assigns.get(net, net)
        match = CONSTANT.match(net)
        if match:
            return ("constant", match.group(1))
        if net in self.driver:
            name, pin = self.driver[net]
            return ("pin", name, pin) if self.storage(name) else None
        if net in self.inputs:
            return ("port", net)
        return ("open", net)

    def value(self, net, functions):
        """the net's values under the random patterns, as the bits of one integer"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            waiting = [source for _, source in self.inputs_of(name) if source not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.cells[name][0]
            function = functions.get(kind(master), {}).get(pin)
            if function is None:
                sys.exit(f"{self.path}: no function for {master}/{pin}")
            inputs = {input_pin: self.values[source] for input_pin, source in self.inputs_of(name)}
            inputs.update(ONES=MASK, ZERO=0)
            self.values[top] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """(cell, pin) and (None, port) that a cone ends at, with the net that feeds each"""
        points = {}
        for name in self.cells:
            if self.storage(name):
                for pin, net in self.inputs_of(name):
                    if pin not in UNTIMED_PINS:
                        points[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[(None, port)] = port
        return points


MASK = (1 << PATTERNS) - 1


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] == "1" else 0
    if leaf[0] == "port" and leaf[1] in HELD_LOW:
        return 0
    return random.Random(" ".join(leaf)).getrandbits(PATTERNS)


def scan_master(master):
    """the scan flop that the layout holds for a flop of synthesis"""
    match = re.match(r"^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        sys.exit(f"no scan flop for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def shared_prefix(first, second):
    count = 0
    for a, b in zip(first.split("."), second.split(".")):
        if a != b:
            break
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="logic cones of the changed registers, as edits of the routed netlist")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--lef-list", required=True, help="file with one LEF path a line")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="edit list for the layout script")
    arguments = parser.parse_args()

    lef_pins, blocks = read_lef_pins(Path(arguments.lef_list).read_text().split())
    functions = read_functions(arguments.liberty)
    revised = Netlist(arguments.revised, lef_pins, blocks)
    layout = Netlist(arguments.layout, lef_pins, blocks)

    # Endpoints whose function differs from the layout's under random patterns. Registers, memories and
    # ports that match by name take the same patterns in both netlists.
    layout_points = layout.endpoints()
    revised_points = revised.endpoints()
    changed = []
    for point in sorted(revised_points, key=lambda item: (item[0] or "", item[1])):
        net = revised_points[point]
        if point not in layout_points or revised.value(net, functions) != layout.value(layout_points[point], functions):
            changed.append((point, net))
    new_storage = sorted(name for name in revised.cells if revised.storage(name) and name not in layout.cells)
    gone = sorted(name for name in layout.cells if layout.storage(name) and name not in revised.cells)
    if gone:
        sys.exit(f"registers or memories that the revision removes, which the edits can't express: {' '.join(gone)}")
    for (name, pin), _ in changed:
        if name is None:
            sys.exit(f"output port {pin} changed, which the edits can't express")

    # layout nets by their values, for logic that the revision shares with the base
    for net in layout.driver:
        layout.value(net, functions)
    existing = {}
    for net, value in layout.values.items():
        ones = bin(value).count("1")
        if net in layout.driver and LEAST_ONES <= ones <= PATTERNS - LEAST_ONES:
            existing.setdefault(value, []).append(net)

    # every cell behind a changed endpoint or a new register, down to logic that the layout has
    cells, nets, references = {}, {}, {}
    queue = [net for _, net in changed]
    for name in new_storage:
        queue += [net for pin, net in revised.inputs_of(name) if pin not in UNTIMED_PINS]
    while queue:
        net = queue.pop()
        if net in references:
            continue
        leaf = revised.leaf(net)
        value = revised.value(net, functions)
        if leaf is None and value in existing:
            driver = revised.driver[net][0]
            match = max(existing[value], key=lambda item: shared_prefix(layout.driver[item][0], driver))
            references[net] = f"net {{{match}}}"
        elif leaf is None or (leaf[0] == "pin" and leaf[1] in new_storage):
            nets[net] = f"eco_net_{len(nets)}"
            references[net] = f"new {nets[net]}"
            name = revised.driver[net][0]
            if leaf is None and name not in cells:
                path, _, local = name.rpartition(".")
                cells[name] = f"{path}.eco{local.strip('_')}" if path else f"eco{local.strip('_')}"
                queue += [source for _, source in revised.inputs_of(name)]
        elif leaf[0] == "pin":
            references[net] = f"pin {{{leaf[1]}}} {leaf[2]}"
        elif leaf[0] in ("port", "constant"):
            references[net] = f"{leaf[0]} {{{leaf[1]}}}"
        else:
            sys.exit(f"net {net} of the revision has no driver")

    lines = [f"register {{{name}}} {scan_master(revised.cells[name][0])}" for name in new_storage]
    lines += [f"cell {{{new_name}}} {revised.cells[name][0]}" for name, new_name in cells.items()]
    for name in new_storage + list(cells):
        master, pins = revised.cells[name]
        target = cells.get(name, name)
        for pin, net in sorted(pins.items()):
            if pin in UNTIMED_PINS:
                continue
            if lef_pins[master].get(pin) == "OUTPUT":
                if net in nets:
                    lines.append(f"connect {{{target}}} {pin} new {nets[net]}")
            else:
                lines.append(f"connect {{{target}}} {pin} {references[net]}")
    for (name, pin), net in changed:
        if name not in new_storage:
            lines.append(f"connect {{{name}}} {pin} {references[net]}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"endpoints changed: {len(changed)}, new registers: {len(new_storage)}, new logic cells: {len(cells)}, "
          f"new nets: {len(nets)}, layout nets taken: {sum(ref.startswith('net') for ref in references.values())}")
    for (name, pin), _ in changed:
        print(f"changed: {name}/{pin}")
    for name in new_storage:
        print(f"new register: {name} ({revised.cells[name][0]})")


if __name__ == "__main__":
    main()
