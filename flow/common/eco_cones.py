#!/usr/bin/env python3
"""Functional patch from two syntheses"""

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

import numpy as np

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = {"TIEHI": 1, "TIELO": 0}


class PatchError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", token)
    if not match:
        value, width = int(token), 32
    else:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "").lower()
        if any(c in "xz?" for c in digits):
            return ["const:x"] * width
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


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
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_declaration(module, keyword, tokens):
    position = 0
    while position < len(tokens) and tokens[position] in ("wire", "logic", "reg", "signed", "tri"):
        position += 1
    span = None
    if position < len(tokens) and tokens[position] == "[":
        span = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    for name in tokens[position:]:
        if name == ",":
            continue
        if span is not None:
            module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.direction[name] = keyword
            if name not in module.ports:
                module.ports.append(name)


def parse_netlist(path):
    """Modules of a structural netlist, as Yosys or OpenROAD write it"""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise PatchError(f"{path}: expected 'module', found '{tokens[position]}'")
        module = Module(tokens[position + 1])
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
                cell, instance = statement[0], statement[1]
                if statement[2] != "(":
                    raise PatchError(f"{path}: cannot read statement '{' '.join(statement[:6])}'")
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


def parse_lefs(paths):
    """{master: {pin: direction}} and the masters that are blocks"""
    pins = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins, blocks


class Design:
    """A flat netlist: cells by flat name, and every net bit joined across the hierarchy"""

    def __init__(self, modules, top, masters):
        self.masters = masters
        self.parent = {}
        self.cells = {}
        self.inputs = []
        self.outputs = []
        module = modules[top]
        for name in module.ports:
            for bit in module.bits(name):
                (self.inputs if module.direction[name] == "input" else self.outputs).append(bit)
        self.flatten(modules, module, "")

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, modules, module, path):
        def key(bit):
            return bit if bit.startswith("const:") else f"{path}/{bit}"

        for left, right in module.aliases:
            for first, second in zip(left, right):
                self.join(key(first), key(second))
        for cell, instance, connections in module.instances:
            name = f"{path}{plain(instance)}"
            if cell in modules:
                child = modules[cell]
                for pin, bits in connections.items():
                    for inner, outer in zip(child.bits(pin), bits):
                        self.join(f"{name}//{inner}", key(outer))
                self.flatten(modules, child, f"{name}/")
                continue
            if cell not in self.masters:
                raise PatchError(f"no LEF for cell {cell} ({name})")
            pins = {}
            for pin, bits in connections.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(names, bits):
                    pins[pin_bit] = key(bit)
            self.cells[name] = (cell, pins)

    def finish(self):
        """Resolve every pin to its net's root, once the hierarchy is joined"""
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.find(pins[pin])
        self.inputs_root = {self.find(f"/{bit}"): plain_bit(bit) for bit in self.inputs}
        self.outputs_root = {plain_bit(bit): self.find(f"/{bit}") for bit in self.outputs}


def plain_bit(bit):
    match = re.match(r"^(\\?\S+?)(\[\d+\])?$", bit)
    return plain(match.group(1)) + (match.group(2) or "")


def build(path, top, masters):
    design = Design(parse_netlist(path), top, masters)
    design.finish()
    design.drivers = {}
    for root, port in design.inputs_root.items():
        design.drivers[root] = ("port", port)
    for name, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            if direction(masters, master, pin) == "output":
                design.drivers[net] = ("cell", name, pin)
    return design


def direction(masters, master, pin):
    pins = masters[master]
    return pins.get(pin, pins.get(pin.split("[")[0] + "[0]", "input"))


def register_base(name):
    """A register's name without the cell kind that Yosys appends, which moves with its reset and enable"""
    head, _, leaf = name.rpartition("/")
    leaf = re.sub(r"\$_[A-Z0-9_]+_$", "", leaf)
    return f"{head}/{leaf}" if head else leaf


def parse_liberty(paths):
    """{master: {output pin: function}}, with Liberty's operators turned into Python's bitwise ones"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    """Random words on registers, macros and ports, pushed through the gates of each netlist. Nets with equal
    words are taken as equal, which the sign-off equivalence check then proves."""

    def __init__(self, functions, blocks, words):
        self.functions = functions
        self.blocks = blocks
        self.words = words
        self.random = np.random.default_rng(20261221)
        self.leaves = {}
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero

    def leaf(self, *key):
        if key not in self.leaves:
            self.leaves[key] = self.random.integers(0, 2**64, size=self.words, dtype=np.uint64)
        return self.leaves[key]

    def is_state(self, master):
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def run(self, design):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net.startswith("const:"):
                result = self.one if net == "const:1" else self.zero
            else:
                driver = design.drivers.get(net)
                if driver is None:
                    result = self.zero
                elif driver[0] == "port":
                    result = self.leaf("port", driver[1])
                else:
                    _, name, pin = driver
                    master, pins = design.cells[name]
                    tie = TIE.get(master.split("x")[0])
                    if tie is not None:
                        result = self.one if tie else self.zero
                    elif self.is_state(master):
                        result = self.leaf("state", register_base(name), pin)
                    else:
                        if master not in self.functions or pin not in self.functions[master]:
                            raise PatchError(f"no Liberty function for {master} {pin}")
                        values[net] = None
                        inputs = {other: value(input_net) for other, input_net in pins.items()
                                  if direction(design.masters, master, other) != "output"}
                        result = eval(self.functions[master][pin], {}, inputs)
            values[net] = result
            return result

        sys.setrecursionlimit(200000)
        for net in list(design.drivers):
            value(net)
        ends = {}
        for name, (master, pins) in design.cells.items():
            if not self.is_state(master):
                continue
            for pin, net in pins.items():
                if direction(design.masters, master, pin) != "output" and pin not in ("CLK", "clk"):
                    ends[(register_base(name), pin)] = value(net)
        for port, net in design.outputs_root.items():
            ends[("port", port)] = value(net)
        return values, ends


def informative(signature, words):
    """A net that is nearly always 0 or 1 under random inputs, such as a wide compare, is not matched by its words"""
    ones = int(np.unpackbits(signature.view(np.uint8)).sum())
    return 64 <= ones <= 64 * words - 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--frozen-netlist", required=True, help="the frozen database's own netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--inserted", action="append", default=[], help="ports that the layout added or rewired")
    parser.add_argument("--words", type=int, default=128)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cells and the three netlists
    masters, blocks = parse_lefs(args.lef)
    functions = parse_liberty(args.liberty)
    print(f"eco_cones: {len(masters)} masters, {len(functions)} with functions")
    frozen = build(args.frozen_synth, args.top, masters)
    patched = build(args.patched_synth, args.top, masters)
    final = build(args.frozen_netlist, args.top, masters)
    for label, design in (("frozen synthesis", frozen), ("patched synthesis", patched), ("frozen layout", final)):
        print(f"eco_cones: {label} has {len(design.cells)} cells")

    # Compare every register input, macro input and output port
    simulator = Simulator(functions, blocks, args.words)
    _, frozen_ends = simulator.run(frozen)
    patched_values, patched_ends = simulator.run(patched)
    final_values, final_ends = simulator.run(final)
    lost = sorted(end for end, words in frozen_ends.items() if end in final_ends and not np.array_equal(words, final_ends[end])
                  and not (end[0] == "port" and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in args.inserted)))
    if lost:
        raise PatchError(f"{len(lost)} endpoints of the frozen layout differ from its synthesis, such as {lost[0]}")
    changed = sorted(end for end, words in patched_ends.items()
                     if end not in frozen_ends or not np.array_equal(words, frozen_ends[end]))
    dropped = sorted(end for end in frozen_ends if end not in patched_ends)
    print(f"eco_cones: {len(changed)} of {len(patched_ends)} endpoints differ, {len(dropped)} are gone")
    for end in changed:
        print(f"eco_cones: changed {end[0]} {end[1]}")
    if dropped:
        raise PatchError(f"{len(dropped)} endpoints are gone, such as {dropped[0]}, which this patch does not handle")

    # Registers of each build by base name
    def registers(design):
        found = {}
        for name, (master, _) in design.cells.items():
            if simulator.is_state(master):
                base = register_base(name)
                if base in found:
                    raise PatchError(f"two registers named {base}")
                found[base] = name
        return found

    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    final_registers = registers(final)
    new_registers = sorted(base for base in patched_registers if base not in frozen_registers)
    missing = [base for base in frozen_registers if base not in final_registers]
    if missing:
        raise PatchError(f"{len(missing)} registers of the frozen synthesis are not in its layout, such as {missing[0]}")
    print(f"eco_cones: {len(new_registers)} new registers: {' '.join(new_registers)}")

    # Nets of the frozen layout by their words
    available = {}
    for net, words in final_values.items():
        driver = final.drivers.get(net)
        if driver is not None and driver[0] == "cell" and informative(words, args.words):
            available.setdefault(words.tobytes(), driver[1:])

    # Build the sources of the changed endpoints from the patched synthesis, reusing every net that the layout has
    gates = []
    connections = []
    sources = {}
    reused = set()

    def source(net):
        if net in sources:
            return sources[net]
        if net.startswith("const:"):
            return ("tie", net[6:])
        driver = patched.drivers.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the patched synthesis has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        master, pins = patched.cells[name]
        words = patched_values[net]
        tie = TIE.get(master.split("x")[0])
        if tie is not None:
            result = ("tie", str(tie))
        elif simulator.is_state(master):
            base = register_base(name)
            result = ("pin", final_registers[base], pin) if base in final_registers else ("new", name, pin)
        elif informative(words, args.words) and words.tobytes() in available:
            result = ("pin", *available[words.tobytes()])
            reused.add(result)
        elif BUFFER.match(master):
            inputs = [input_net for other, input_net in pins.items() if direction(masters, master, other) != "output"]
            result = source(inputs[0])
        else:
            cell = f"eco_cell_{len(gates) + 1}"
            gates.append((cell, master))
            result = ("new", cell, pin)
            sources[net] = result
            for other, input_net in sorted(pins.items()):
                if direction(masters, master, other) != "output":
                    connections.append((cell, other, source(input_net)))
        sources[net] = result
        return result

    endpoints = []
    for base in new_registers:
        name = patched_registers[base]
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if direction(masters, master, pin) != "output" and pin not in ("CLK", "clk"):
                connections.append((name, pin, source(net)))
    for base, pin in changed:
        if base == "port":
            raise PatchError(f"output port {pin} changes, which this patch does not handle")
        if base in frozen_registers:
            name = patched_registers[base]
            endpoints.append((final_registers[base], pin, source(patched.cells[name][1][pin])))
    print(f"eco_cones: {len(gates)} new gates, {len(new_registers)} new registers, {len(endpoints)} endpoints rewired, "
          f"{len(reused)} nets of the layout reused")

    # Write the patch as Tcl lists
    def braced(*items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = ["# Hit-cap patch", ""]
    lines.append("set eco_registers {")
    lines += [f"  {{{braced(patched_registers[base], patched.cells[patched_registers[base]][0])}}}" for base in new_registers]
    lines.append("}")
    lines.append("set eco_gates {")
    lines += [f"  {{{braced(name, master)}}}" for name, master in gates]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"  {{{braced(name, pin)} {{{braced(*what)}}}}}" for name, pin, what in connections]
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines += [f"  {{{braced(name, pin)} {{{braced(*what)}}}}}" for name, pin, what in endpoints]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, OSError, ValueError, KeyError) as error:
        print(f"eco_cones: FAIL {error}")
        sys.exit(1)
