#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^SDFH")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# inputs held inactive during shift; every other input is tied low
RESETS = {"rst_core_n": 1, "rst_reg_n": 1, "rst_core_sync": 0}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if value == ";":
            yield statement
            statement = []
        elif value in ("endmodule", "endprimitive"):
            if statement:
                yield statement
            yield [("name", value)]
            statement = []
        else:
            statement.append((kind, value))


def parse_range(items, position):
    """[msb:lsb] at position, returned with the position after it"""
    if position < len(items) and items[position][1] == "[":
        msb = int(items[position + 1][1])
        lsb = int(items[position + 3][1])
        return (msb, lsb), position + 5
    return None, position


def bits_of(range_):
    msb, lsb = range_
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse(path, structural=True):
    """modules of a file, with their instances if it is a netlist"""
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            parse_header(module, statement[2:])
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DECLARATIONS:
            parse_declaration(module, statement)
        elif head == "assign":
            equal = [value for _, value in statement].index("=")
            lhs = expression(module, statement[1:equal])
            rhs = expression(module, statement[equal + 1:])
            for left, right in zip(lhs, rhs):
                module.assigns[left] = right
        elif structural and statement[0][0] in ("name", "escaped") and len(statement) > 2:
            parse_instance(module, statement)
    return modules


def parse_header(module, items):
    """port list, in either the plain or the ANSI style"""
    direction = None
    range_ = None
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in ("input", "output", "inout"):
            direction = value
            range_ = None
        elif value in ("reg", "wire", "logic"):
            pass
        elif value == "[":
            range_, position = parse_range(items, position)
            continue
        elif kind in ("name", "escaped"):
            module.ports.append(value)
            if direction:
                module.direction[value] = direction
                if range_:
                    module.range[value] = range_
        position += 1


def parse_declaration(module, statement):
    kind = statement[0][1]
    position = 1
    range_ = None
    while position < len(statement):
        value = statement[position][1]
        if value == "[":
            range_, position = parse_range(statement, position)
            continue
        if statement[position][0] in ("name", "escaped") and value not in DECLARATIONS:
            if kind in ("input", "output", "inout"):
                module.direction[value] = kind
            if range_:
                module.range[value] = range_
        position += 1


def expression(module, items):
    """bit names of an expression, most significant first"""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in ("{", "}", ","):
            position += 1
        elif kind == "number":
            size = value.split("'")[0] if "'" in value else ""
            bits += [f"constant {value}"] * (int(size) if size else 1)
            position += 1
        else:
            name = value
            if position + 1 < len(items) and items[position + 1][1] == "[":
                if items[position + 3][1] == ":":
                    range_ = (int(items[position + 2][1]), int(items[position + 4][1]))
                    bits += [f"{name}[{index}]" for index in bits_of(range_)]
                    position += 6
                else:
                    bits.append(f"{name}[{items[position + 2][1]}]")
                    position += 4
            elif name in module.range:
                bits += [f"{name}[{index}]" for index in bits_of(module.range[name])]
                position += 1
            else:
                bits.append(name)
                position += 1
    return bits


def parse_instance(module, statement):
    master, name = statement[0][1], statement[1][1]
    position = 2
    if statement[position][1] == "#":
        depth = 0
        while True:
            value = statement[position][1]
            depth += value == "("
            depth -= value == ")"
            position += 1
            if depth == 0 and value == ")":
                break
        name = statement[position][1]
        position += 1
    pins = {}
    items = statement[position + 1:-1]
    index = 0
    while index < len(items):
        if items[index][1] == ".":
            pin = items[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                value = items[end][1]
                depth += value == "("
                depth -= value == ")"
                end += 1
                if depth == 0:
                    break
            pins[pin] = expression(module, items[index + 3:end - 1])
            index = end
        else:
            index += 1
    module.instances.append((master, name, pins))


def cell_library(paths):
    """output pins and every pin of each model, by master name"""
    library = {}
    for path in paths:
        for module in parse(path, structural=False).values():
            outputs = {port for port in module.ports if module.direction.get(port) == "output"}
            library[module.name] = (outputs, list(module.ports), module.range)
    return library


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.instance = {}
        for master, name, pins in module.instances:
            self.instance[name] = (master, pins)
            outputs, _, ranges = library.get(base_master(master), (set(), [], {}))
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                indices = bits_of(ranges[pin]) if pin in ranges else [None] * len(bits)
                for bit, index in zip(bits, indices):
                    self.driver[bit] = (name, pin if index is None else f"{pin}[{index}]")

    def source(self, net):
        """driving instance and pin of a net, through assigns"""
        seen = set()
        while net not in self.driver and net in self.module.assigns and net not in seen:
            seen.add(net)
            net = self.module.assigns[net]
        return net, self.driver.get(net)

    def pin(self, instance, pin):
        """net on a pin, None where it is open"""
        _, pins = self.instance[instance]
        if "[" in pin:
            name, index = pin[:-1].split("[")
            bits = pins.get(name, [])
            position = len(bits) - 1 - int(index)
            return bits[position] if 0 <= position < len(bits) else None
        bits = pins.get(pin, [])
        return bits[0] if bits else None

    def root(self, net):
        """port at the root of a net through buffers and inverters, with the inversions"""
        inverted = 0
        for _ in range(1000):
            if net is None:
                return "nothing", inverted
            net, driver = self.source(net)
            if driver is None:
                return net, inverted
            master = self.instance[driver[0]][0]
            if BUFFER.match(master):
                net = self.pin(driver[0], "A")
            elif INVERTER.match(master):
                net = self.pin(driver[0], "A")
                inverted ^= 1
            else:
                return f"{driver[0]}.{driver[1]}", inverted
        return "loop", inverted


def base_master(master):
    return VT.sub("_ASAP7_75t_R", master)


def router_log(path):
    """scan chain index to (clock, flops) from the placement log"""
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan chain (\d+) \((\w+)\): (\d+) flops$", line.strip())
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"no scan chain lines in {path}")
    return chains


def trace(netlist, output, partition_chains):
    """walks one chain from its scan output to an input port"""
    flops, inverters, members, problems = 0, 0, [], []
    net = output
    visited = set()
    while True:
        if net is None:
            problems.append(f"open pin after {members[-1] if members else 'the output'}")
            break
        if net in visited:
            problems.append(f"loop at {net}")
            break
        visited.add(net)
        net, driver = netlist.source(net)
        if driver is None:
            if netlist.module.direction.get(net.split("[")[0]) == "input":
                return net, flops, inverters, members, problems
            problems.append(f"undriven net {net}")
            break
        name, pin = driver
        master = netlist.instance[name][0]
        if FLOP.match(master) and pin == "QN":
            flops += 1
            members.append(name)
            net = netlist.pin(name, "SI")
        elif BUFFER.match(master):
            net = netlist.pin(name, "A")
        elif INVERTER.match(master):
            inverters += 1
            net = netlist.pin(name, "A")
        elif master in partition_chains and pin.startswith("scan_out["):
            chain = partition_chains[master].get(pin)
            if chain is None or chain["problems"]:
                problems.append(f"{name}.{pin} is no working chain of {master}")
                break
            flops += chain["flops"]
            inverters += chain["inverters"]
            members.append(f"{name}:{pin}")
            net = netlist.pin(name, chain["input"])
        else:
            problems.append(f"{name}.{pin} ({master}) drives the chain")
            break
    return None, flops, inverters, members, problems


def trace_level(netlist, clocks_of_chains, partition_chains):
    """every chain of a level, with the scan enable and clock of each member"""
    result = {}
    for chain in sorted(clocks_of_chains):
        clock = clocks_of_chains[chain]
        start, flops, inverters, members, problems = trace(netlist, f"scan_out[{chain}]", partition_chains)
        if start is not None and start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}")
        for member in members:
            if ":" in member:
                instance, pin = member.split(":")
                for port, wanted in (("scan_en", "scan_en"), ("clk_core", clock)):
                    root, inverted = netlist.root(netlist.pin(instance, port))
                    if root != wanted or inverted:
                        problems.append(f"{instance}.{port} comes from {'~' * inverted}{root}")
                continue
            for pin, wanted in (("SE", "scan_en"), ("CLK", clock)):
                root, inverted = netlist.root(netlist.pin(member, pin))
                if root != wanted or inverted:
                    problems.append(f"{member}.{pin} comes from {'~' * inverted}{root}")
        result[f"scan_out[{chain}]"] = {
            "chain": chain, "clock": clock, "input": start or f"scan_in[{chain}]", "flops": flops,
            "inverters": inverters, "members": members, "problems": problems,
        }
    return result


def write_wrapper(path, module, clocks, width):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_dut (",
        f"  input  logic [{len(clocks) - 1}:0] clock,",
        "  input  logic       scan_en,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width_of = len(bits_of(module.range[port])) if port in module.range else 1
        if port in clocks:
            value = f"clock[{clocks.index(port)}]"
        elif port in ("scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in RESETS:
            value = f"1'b{RESETS[port]}"
        elif port.startswith("rst"):
            sys.exit(f"{port}: no inactive level known for this reset")
        else:
            value = f"{width_of}'d0"
        connections.append(f"    .{port}({value})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_aliases(path, netlists, library):
    """the kit models only the RVT cells; the LVT and SLVT ones take their RVT twin"""
    lines = ["`timescale 1ns / 1ps", ""]
    masters = sorted({master for netlist in netlists for master, _, _ in netlist.module.instances})
    for master in masters:
        twin = base_master(master)
        if twin == master or not VT.search(master):
            continue
        if twin not in library:
            sys.exit(f"no model for {master}")
        ports = library[twin][1]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            direction = "output" if port in library[twin][0] else "input"
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} twin ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule")
        lines.append("")
    for netlist in netlists:
        for master, name, _ in netlist.module.instances:
            if not VT.search(master) and master not in library and master != "mtb_core":
                sys.exit(f"no model for {master} ({name})")
    Path(path).write_text("\n".join(lines))


def write_table(path, chains, clocks, width):
    def array(values):
        return f"'{{{', '.join(str(value) for value in values)}}}"
    order = sorted(chains.values(), key=lambda chain: chain["chain"])
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {len(order)};",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int SCAN_WIDTH = {width};",
        f"  localparam string CLOCK_NAME [CLOCKS] = {array([chr(34) + c + chr(34) for c in clocks])};",
        f"  localparam int CHAIN_PORT [CHAINS] = {array([c['chain'] for c in order])};",
        f"  localparam int CHAIN_CLOCK [CHAINS] = {array([clocks.index(c['clock']) for c in order])};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = {array([c['length'] for c in order])};",
        f"  localparam bit CHAIN_INVERT [CHAINS] = {array([c['invert'] for c in order])};",
        "endpackage",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def setup(arguments):
    kit = sorted(Path(arguments.cells).glob("asap7sc7p5t_*.v"))
    if not kit:
        sys.exit(f"no cell models in {arguments.cells}")
    library = cell_library(kit + [Path(path) for path in arguments.memory])
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    partition_log = router_log(arguments.partition_log)
    partition = Netlist(parse(arguments.partition)["mtb_core"], library)
    library["mtb_core"] = (
        {port for port, direction in partition.module.direction.items() if direction == "output"},
        partition.module.ports, partition.module.range)
    partition_chains = trace_level(partition, {k: v[0] for k, v in partition_log.items()}, {})

    if arguments.level == "mtb_core":
        level, chains, log = partition, partition_chains, partition_log
        netlists = [partition]
        files = [arguments.partition]
    else:
        log = router_log(arguments.log)
        level = Netlist(parse(arguments.netlist)[arguments.level], library)
        chains = trace_level(level, {k: v[0] for k, v in log.items()}, {"mtb_core": partition_chains})
        netlists = [level, partition]
        files = [arguments.netlist, arguments.partition]

    # expected length: the router's count, plus the partitions' counts where the chain passes them
    report = []
    for chain in sorted(chains.values(), key=lambda item: item["chain"]):
        index = chain["chain"]
        clock, expected = log[index]
        passes = [member for member in chain["members"] if ":" in member]
        through = arguments.level != "mtb_core" and index < arguments.through_partitions
        chain["length"] = expected + (arguments.partitions * partition_log[index][1] if through else 0)
        own = chain["flops"] - sum(partition_chains[member.split(":")[1]]["flops"] for member in passes)
        chain["invert"] = (chain["flops"] + chain["inverters"]) % 2
        problems = list(chain["problems"])
        if own != expected:
            problems.append(f"{own} own flops traced, {expected} in the router's log")
        elif chain["flops"] != chain["length"]:
            problems.append(f"{chain['flops']} flops traced, {chain['length']} expected")
        if through and len(passes) != arguments.partitions:
            problems.append(f"passes {len(passes)} partitions, not {arguments.partitions}")
        verdict = "FAIL" if problems else "PASS"
        line = (f"trace chain {index} ({clock}): {chain['flops']} flops, {chain['inverters']} inverters, "
                f"{'inverted' if chain['invert'] else 'not inverted'}, expected {chain['length']}: {verdict}")
        if problems:
            line += " (" + "; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else "") + ")"
        report.append(line)

    scan_flops = {name for master, name, _ in level.module.instances if FLOP.match(master)}
    stitched = {member for chain in chains.values() for member in chain["members"] if ":" not in member}
    loose = sorted(scan_flops - stitched)
    report.append(f"trace flops on no chain: {len(loose)}: {'FAIL' if loose else 'PASS'}"
                  + (f" ({', '.join(loose[:5])})" if loose else ""))
    others = sorted({master for master, _, _ in level.module.instances
                     if STORAGE.match(master) and not FLOP.match(master)})
    count = sum(1 for master, _, _ in level.module.instances if master in others)
    report.append(f"trace other flops, outside scan: {count}" + (f" ({', '.join(others)})" if others else ""))
    print("\n".join(report))
    (out / "trace.txt").write_text("\n".join(report) + "\n")

    clocks = sorted({chain["clock"] for chain in chains.values()}, key=level.module.ports.index)
    width = len(bits_of(level.module.range["scan_in"]))
    write_table(out / "scan_chains_pkg.sv", chains, clocks, width)
    write_wrapper(out / "scan_dut.sv", level.module, clocks, width)
    write_aliases(out / "cells_vt.v", netlists, library)
    (out / "files.f").write_text("\n".join(
        [str(path) for path in kit] + list(arguments.memory) + [str(out / "cells_vt.v")] + files
        + [str(out / "scan_dut.sv"), str(out / "scan_chains_pkg.sv")]) + "\n")
    return 0


def break_link(arguments):
    """rewires the SI of one flop to the QN of the flop two places nearer the scan input"""
    library = cell_library(sorted(Path(arguments.cells).glob("asap7sc7p5t_*.v")))
    text = Path(arguments.netlist).read_text()
    netlist = Netlist(parse(arguments.netlist)[arguments.level], library)

    # counted from the scan output, so that a top chain needs no partition behind its own flops
    _, _, _, members, _ = trace(netlist, f"scan_out[{arguments.chain}]", {})
    if arguments.flop + 2 >= len(members):
        sys.exit(f"chain {arguments.chain} has {len(members)} flops of its own, too few to skip the flop "
                 f"after {arguments.flop}")
    victim, skipped, source = members[arguments.flop:arguments.flop + 3]
    old = netlist.pin(victim, "SI")
    new = netlist.pin(source, "QN")

    head = re.compile(r"^ *\S+ +" + re.escape(victim) + r"\s*\(", re.MULTILINE)
    start = head.search(text).start()
    end = text.index(";", start)
    statement = text[start:end]
    pin = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    if len(pin.findall(statement)) != 1:
        sys.exit(f"no single SI connection in {victim}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + pin.sub(lambda match: f".SI({new} )", statement) + text[end:])
    print(f"chain {arguments.chain}: {victim}.SI moved from {old} to {new}, the QN of {source}, "
          f"which leaves {skipped} out")
    return 0


def verdict(arguments):
    trace_lines = Path(arguments.trace).read_text().splitlines()
    log = Path(arguments.log).read_text().splitlines() if Path(arguments.log).exists() else []
    table = Path(arguments.table).read_text()
    chains = int(re.search(r" CHAINS = (\d+);", table).group(1))
    ports = [int(value) for value in re.search(r"CHAIN_PORT \[CHAINS\] = '\{([^}]*)\}", table).group(1).split(",")]
    failed = len(ports) != chains

    for port in ports:
        traced = [line for line in trace_lines if line.startswith(f"trace chain {port} ")]
        shifted = [line for line in log if line.startswith(f"SCAN chain {port} ")]
        good = (len(traced) == 1 and re.search(r": PASS$", traced[0]) is not None
                and len(shifted) == 1 and re.search(r": PASS$", shifted[0]) is not None)
        failed |= not good
        print(f"scan {arguments.level} chain {port}: {'PASS' if good else 'FAIL'}")
        print(f"  {traced[0] if traced else 'no trace line'}")
        print(f"  {shifted[0] if shifted else 'no line in the simulation log'}")

    loose = [line for line in trace_lines if line.startswith("trace flops on no chain")]
    failed |= len(loose) != 1 or not loose[0].endswith(": PASS")
    print(loose[0] if loose else "no line on flops outside the chains")
    print("\n".join(line for line in trace_lines if line.startswith("trace other flops")))
    ended = [line for line in log if re.match(r"SCAN (PASS|FAIL)$", line)]
    if ended != ["SCAN PASS"] or arguments.status != 0:
        failed = True
        print(f"simulation: exit {arguments.status}, {ended[-1] if ended else 'no final line'} in {arguments.log}")
    print(f"scan {arguments.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("setup")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", help="the level's netlist, at the top")
    command.add_argument("--log", help="the level's placement log, at the top")
    command.add_argument("--partition", required=True, help="the partition's netlist")
    command.add_argument("--partition-log", required=True)
    command.add_argument("--partitions", type=int, default=6)
    command.add_argument("--through-partitions", type=int, default=4,
                         help="top chains 0 to N-1 pass the partitions")
    command.add_argument("--cells", required=True, help="the kit's Verilog models")
    command.add_argument("--memory", nargs="*", default=[])
    command.add_argument("--out", required=True)
    command.set_defaults(run=setup)

    command = commands.add_parser("break")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--flop", type=int, required=True, help="position from the scan output, from 0")
    command.add_argument("--cells", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_link)

    command = commands.add_parser("verdict")
    command.add_argument("--level", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    command.set_defaults(run=verdict)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
