#!/usr/bin/env python3
"""Scan chain tracer and shift testbench generator"""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

LAYERS = 8
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "cfg_rst_n", "presetn")
MODE_PORTS = ("scan_en", "scan_mode", "test_mode")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parent = {}

    def width(self, name):
        if name not in self.ranges:
            return 1
        msb, lsb = self.ranges[name]
        return abs(msb - lsb) + 1

    def bits(self, name):
        """Bits of a whole signal, most significant first"""
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def constant_bits(token):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", token)
    if not match:
        value, width = int(token), 32
    else:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "").lower()
        if any(c in "xz?" for c in digits):
            return [("const", "x")] * width
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [("const", (value >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_expression(module, tokens, position):
    """Bits of one expression, most significant first, and the position after it"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit() or token.startswith("'"):
        return constant_bits(token), position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)], position + 5
        return [(name, first)], position + 3
    return module.bits(name), position


def parse_declaration(module, keyword, tokens):
    position = 0
    while position < len(tokens) and tokens[position] in ("wire", "logic", "reg", "signed", "tri"):
        position += 1
    span = None
    if position < len(tokens) and tokens[position] == "[":
        span = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    for token in tokens[position:]:
        if token == ",":
            continue
        name = name_of(token)
        if span is not None:
            module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.direction[name] = keyword
            if name not in module.ports:
                module.ports.append(name)


def parse_netlist(path):
    """Modules of a structural netlist, as written by OpenROAD"""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected 'module', found '{tokens[position]}'")
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                parse_declaration(module, keyword, statement[1:])
            elif keyword == "assign":
                split = statement.index("=")
                left, _ = parse_expression(module, statement[1:split], 0)
                right, _ = parse_expression(module, statement[split + 1:], 0)
                module.aliases.append((left, right))
            else:
                cell, instance = statement[0], name_of(statement[1])
                if statement[2] != "(":
                    raise NetlistError(f"{path}: cannot read statement '{' '.join(statement[:6])}'")
                connections = {}
                cursor = 3
                while statement[cursor] == ".":
                    pin = statement[cursor + 1]
                    cursor += 3
                    if statement[cursor] == ")":
                        connections[pin] = []
                    else:
                        connections[pin], cursor = parse_expression(module, statement, cursor)
                    cursor += 1
                    if statement[cursor] == ",":
                        cursor += 1
                module.instances.append((cell, instance, connections))
        position += 1
    return modules


def parse_models(path):
    """Port directions and ranges of the cell and macro models"""
    models = {}
    text = strip_comments(Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*([(#;].*?)\bendmodule\b", text, flags=re.S):
        module = Module(name_of(match.group(1)))
        tokens = TOKEN.findall(match.group(2))
        header = tokens[:tokens.index(";")]
        body = tokens[len(header) + 1:]

        # Ports declared in the header
        group = None
        for token in header[1:-1] + ["input"]:
            if token in ("input", "output", "inout"):
                if group:
                    parse_declaration(module, group[0], group[1:])
                group = [token]
            elif group is not None:
                group.append(token)

        # Ports declared in the body
        while ";" in body:
            end = body.index(";")
            if body[0] in ("input", "output", "inout"):
                parse_declaration(module, body[0], body[1:end])
            body = body[end + 1:]
        models[module.name] = module
    return models


def pin_bits(module, pin):
    """Bits of a pin, most significant first"""
    return [(pin, index) for _, index in module.bits(pin)]


class Design:
    def __init__(self, netlists, models):
        self.modules = netlists
        self.models = models
        self.drivers = {}
        self.pins = {}
        self.roots = {}
        for module in self.modules.values():
            self.index(module)

    def master(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.models:
            return self.models[cell]
        raise NetlistError(f"no model for cell {cell}")

    def index(self, module):
        for left, right in module.aliases:
            for first, second in zip(left, right):
                module.join(first, second)
        drivers = {}
        pins = {}
        for name in module.ports:
            if module.direction[name] == "input":
                for bit in module.bits(name):
                    drivers.setdefault(module.find(bit), []).append(("port", bit))
        for cell, instance, connections in module.instances:
            master = self.master(cell)
            for pin, bits in connections.items():
                if pin not in master.direction:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({instance})")
                names = pin_bits(master, pin)
                if len(names) != len(bits) and bits:
                    raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, not {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    net = ("const", bit[1]) if bit[0] == "const" else module.find(bit)
                    pins[(instance, pin_bit)] = net
                    if master.direction[pin] == "output":
                        drivers.setdefault(net, []).append(("pin", instance, cell, pin_bit))
        self.drivers[module.name] = drivers
        self.pins[module.name] = pins

    def scan_flops(self, name):
        module = self.modules[name]
        total = 0
        for cell, _, _ in module.instances:
            if SCAN_FLOP.match(cell):
                total += 1
            elif cell in self.modules:
                total += self.scan_flops(cell)
        return total

    def driver(self, name, net, path):
        if net[0] == "const":
            raise NetlistError(f"{path}: tied to constant {net[1]}")
        found = self.drivers[name].get(net, [])
        if len(found) != 1:
            raise NetlistError(f"{path}: net {format_bit(net)} in {name} has {len(found)} drivers")
        return found[0]

    def clock_root(self, name, net, path):
        """Input port of a module at the root of a clock net, through buffers, inverters and clock gates"""
        key = (name, net)
        if key not in self.roots:
            pins = self.pins[name]
            start = net
            for _ in range(64):
                driver = self.driver(name, net, f"{path}: clock")
                if driver[0] == "port":
                    break
                _, instance, cell, _ = driver
                if BUFFER.match(cell) or INVERTER.match(cell):
                    net = pins.get((instance, ("A", None)))
                elif CLOCK_GATE.match(cell):
                    net = pins.get((instance, ("CLK", None)))
                else:
                    raise NetlistError(f"{path}: clock {format_bit(start)} passes through {cell} {instance}")
                if net is None:
                    raise NetlistError(f"{path}: clock {format_bit(start)} is open at {instance}")
            else:
                raise NetlistError(f"{path}: clock {format_bit(start)} has no root")
            self.roots[key] = driver[1]
        return self.roots[key]

    def trace(self, name, bit, path):
        """Walk a chain back from a bit of a module to an input port, counting flops and inversions and
        collecting the clock ports of its flops"""
        module = self.modules[name]
        pins = self.pins[name]
        flops = 0
        inverted = False
        clocks = set()
        net = module.find(bit)
        for _ in range(len(module.instances) + 2):
            driver = self.driver(name, net, path)
            if driver[0] == "port":
                return driver[1], flops, inverted, clocks
            _, instance, cell, pin_bit = driver
            where = f"{path}: {cell} {instance}"
            if cell in self.modules:
                inner = self.trace(cell, pin_bit, f"{path} > {instance}")
                start, inner_flops, inner_inverted, inner_clocks = inner
                flops += inner_flops
                inverted ^= inner_inverted
                for clock in inner_clocks:
                    clock_net = pins.get((instance, clock))
                    if clock_net is None:
                        raise NetlistError(f"{where}: clock port {format_bit(clock)} is open")
                    clocks.add(self.clock_root(name, clock_net, where))
                net = pins.get((instance, start))
                if net is None:
                    raise NetlistError(f"{where}: port {format_bit(start)} is open")
            elif SCAN_FLOP.match(cell):
                flops += 1
                inverted ^= pin_bit[0] == "QN"
                clock_net = pins.get((instance, ("CLK", None)))
                if clock_net is None:
                    raise NetlistError(f"{where} has no clock")
                clocks.add(self.clock_root(name, clock_net, where))
                net = pins.get((instance, ("SI", None)))
            elif BUFFER.match(cell):
                net = pins.get((instance, ("A", None)))
            elif INVERTER.match(cell):
                inverted = not inverted
                net = pins.get((instance, ("A", None)))
            else:
                raise NetlistError(f"{where} drives the chain from {pin_bit[0]}")
            if net is None:
                raise NetlistError(f"{where} has an open input")
        raise NetlistError(f"{path}: chain loops back on itself")


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def read_log(path, pattern):
    text = Path(path).read_text()
    found = re.findall(pattern, text, flags=re.M)
    if not found:
        raise NetlistError(f"{path}: no line matches '{pattern}'")
    return found


def reported_chains(args):
    """Length and clock of each chain, and the scan flop count, as the flow's stitch and scan logs report them"""
    layer_line = read_log(args.layer_stitch_log, r"^Chain lengths: ([\d ]+)$")[-1]
    if args.layer_restitch_log:
        layer_line = read_log(args.layer_restitch_log, r"^restitch: clk chains from 0: ([\d ]+),")[-1]
    layer_lengths = [int(value) for value in layer_line.split()]
    layer_flops = int(read_log(args.layer_scan_log, r"^Swapped (\d+) flops for scan flops")[-1])
    print(f"scan_chains: {args.layer_restitch_log or args.layer_stitch_log} reports chains {layer_lengths}")
    print(f"scan_chains: {args.layer_scan_log} reports {layer_flops} scan flops")
    if args.top == "hru_layer":
        return {chain: (length, "clk") for chain, length in enumerate(layer_lengths)}, layer_flops
    chains = {}
    for layer in range(LAYERS):
        for chain, length in enumerate(layer_lengths):
            chains[len(layer_lengths) * layer + chain] = (length, "clk")
    for clock in CLOCK_PORTS:
        if args.top_restitch_log:
            log = args.top_restitch_log
            first, values = read_log(log, rf"^restitch: {clock} chains from (\d+): ([\d ]+),")[-1]
        else:
            log = args.top_stitch_log
            first, values = read_log(log, rf"^stitch: {clock} chains from (\d+): ([\d ]+)$")[-1]
        for offset, length in enumerate(values.split()):
            chains[int(first) + offset] = (int(length), clock)
        print(f"scan_chains: {log} reports {clock} chains from {first}: {values}")
    top_flops = int(read_log(args.top_scan_log, r"^Swapped (\d+) flops for scan flops")[-1])
    print(f"scan_chains: {args.top_scan_log} reports {top_flops} scan flops in the spine")
    if args.top_place_log:
        copies = int(read_log(args.top_place_log, r"^boundary: (\d+) register copies")[-1])
        top_flops += copies
        print(f"scan_chains: {args.top_place_log} reports {copies} boundary register copies")
    return chains, top_flops + LAYERS * layer_flops


def random_expression(width):
    words = (width + 31) // 32
    parts = ", ".join(["$urandom"] * words)
    return f"{width}'({{{parts}}})" if words > 1 else f"{width}'($urandom)"


def write_config(path, module, chains):
    """Declarations, control tasks and the instance of the design under test"""
    lines = ["// Generated by scan_chains.py", ""]
    count = len(chains)
    lengths = ", ".join(f"16'd{chains[index]['length']}" for index in reversed(range(count)))
    inverted = "".join("1" if chains[index]["inverted"] else "0" for index in reversed(range(count)))
    lines += [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};",
        f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};",
        "",
    ]
    for name in module.ports:
        span = module.ranges.get(name)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"logic {declared}{name};")
    lines.append("")

    groups = (("set_clocks", CLOCK_PORTS), ("set_resets", RESET_PORTS), ("set_scan", MODE_PORTS))
    for task, names in groups:
        lines.append(f"task automatic {task}(input logic level);")
        for name in names:
            if name in module.direction:
                lines.append(f"  {name} = level;")
        lines += ["endtask", ""]

    fixed = set(CLOCK_PORTS + RESET_PORTS + MODE_PORTS + ("scan_in",))
    lines.append("task automatic randomize_inputs;")
    for name in module.ports:
        if module.direction[name] == "input" and name not in fixed:
            lines.append(f"  {name} = {random_expression(module.width(name))};")
    lines += ["endtask", ""]

    connections = ",\n".join(f"  .{name}({name})" for name in module.ports)
    lines += [f"{module.name} dut (", connections, ");", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=("hru_layer", "hru"))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--layer-stitch-log", required=True)
    parser.add_argument("--layer-scan-log", required=True)
    parser.add_argument("--top-stitch-log")
    parser.add_argument("--top-scan-log")
    parser.add_argument("--layer-restitch-log")
    parser.add_argument("--top-restitch-log")
    parser.add_argument("--top-place-log")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # Read the netlists and the cell models
    netlists = {}
    for path in args.netlist:
        print(f"scan_chains: reading {path}")
        netlists.update(parse_netlist(path))
    models = {}
    for path in args.models:
        models.update(parse_models(path))
    if args.top not in netlists:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    design = Design(netlists, models)
    top = netlists[args.top]
    reported, reported_flops = reported_chains(args)

    # Trace every chain from its output port back to an input port
    failures = []
    chains = {}
    width = top.width("scan_out")
    for chain in range(width):
        expected_length, expected_clock = reported.get(chain, (None, None))
        try:
            start, flops, inverted, clocks = design.trace(args.top, ("scan_out", chain), f"chain {chain}")
        except NetlistError as error:
            failures.append(str(error))
            chains[chain] = {"length": expected_length or 0, "inverted": False, "traced": "broken"}
            print(f"scan_chains: chain {chain:2d} FAIL {error}")
            continue
        clock_names = sorted(format_bit(clock) for clock in clocks)
        problems = []
        if start != ("scan_in", chain):
            problems.append(f"starts at {format_bit(start)}")
        if expected_length is None:
            problems.append("has no length in the flow's logs")
        elif flops != expected_length:
            problems.append(f"has {flops} flops, the flow reports {expected_length}")
        if clock_names != [expected_clock]:
            problems.append(f"is clocked from {', '.join(clock_names) or 'nothing'}, not {expected_clock}")
        chains[chain] = {"length": expected_length if expected_length is not None else flops,
                         "inverted": inverted, "traced": flops}
        state = "ok" if not problems else "FAIL " + ", ".join(problems)
        print(f"scan_chains: chain {chain:2d} from {format_bit(start)}, {flops} flops on {' '.join(clock_names)}, "
              f"{'inverted' if inverted else 'not inverted'}, {state}")
        failures += [f"chain {chain} {problem}" for problem in problems]

    # Check that every scan flop sits on a chain
    total = design.scan_flops(args.top)
    chained = sum(chain["traced"] for chain in chains.values() if chain["traced"] != "broken")
    print(f"scan_chains: {total} scan flops in the netlist, {chained} on traced chains, "
          f"{reported_flops} reported by the flow")
    if not failures and total != chained:
        failures.append(f"{total - chained} scan flops are on no chain")
    if total != reported_flops:
        failures.append(f"the netlist has {total} scan flops, the flow reports {reported_flops}")

    # Write the testbench settings, also for broken chains, so that the simulation shows them too
    write_config(args.config, top, chains)
    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    print("scan_chains: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(2)
