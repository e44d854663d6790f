#!/usr/bin/env python3
"""Cone diff of two synthesis netlists, and the patch that turns the first into the second

Registers are matched by their RTL name (the flop instance name up to its
last "$_", as synth.tcl leaves it). A register is changed when its next-state
function differs, new when only the patched netlist has it. Cones that differ
in structure only are proved equal or different with yosys-abc cec, and an
undecided proof counts as a change and fails the run.

Patch file
----------
JSON, format "eco-cone-diff 1". Net names in pin maps are either new nets
(listed in "nets") or leaf names "leaf:..." (listed in "leaves").

status
    "complete", or "undecided" when some proof was left open. The patch then
    treats those registers as changed, and the script exits with status 1
    and writes it beside --out as NAME.undecided.json, so that nothing takes
    it for a finished patch.
base, patched
    The two netlists.
summary
    Counts: registers compared, changed, new and removed; cells_added (gates
    and hold muxes), flops_added, dead_cells; proofs by method.
registers
    One entry per changed or new register:
      name            RTL name
      change          "changed" or "new"
      instance        instance name to use (the base netlist's for a changed
                      register, the patched netlist's for a new one)
      cell            flop cell of the patched netlist
      d_net           net or leaf for the D pin
      clock           null to keep the clock pin as it is, else its source:
                      {"kind": "port", "port": "aclk"} or
                      {"kind": "gate", "instance": "u_gate_bwd.u_icg", "pin": "GCLK"}
                      (a clock gate of the RTL, present in the base netlist)
      enable          net or leaf of the enable that the hold mux takes, or null
      gate_kept       true when the register keeps its inferred clock gate
                      of the base netlist, whose enable is proved unchanged
      expected        whether the name matches the --expect patterns
      proof           how the change was found for a changed register:
                      "different" (by simulation or cec), "undecided", or
                      "equal" when only its clock source moved; null if new
pins
    Other sinks whose cone changed: {"kind": "macro" | "gate" | "port",
    "instance": ..., "pin": ..., "net": ...} ("port" has "port" in place of
    instance and pin).
cells
    New cells: {"instance": "eco_...", "cell": lib cell, "pins": {pin: net},
    "from": instance in the patched netlist, or "hold" for a hold mux}.
nets
    New nets, each driven by one new cell.
leaves
    Existing signals that new cells read, by leaf name:
      {"kind": "register", "instance": ..., "pin": "QN", "new": false}
      {"kind": "port", "port": "s_axi_wdata[3]"}
      {"kind": "constant", "value": 0}
      {"kind": "macro" | "gate", "instance": ..., "pin": "rd_out[3]"}
    A register leaf with "new": true is the output of a new register.
dead_cells
    Base netlist cells that drive nothing once the changed sinks are
    rewired, found by repeated sweeps. An estimate: the physical ECO sweeps
    its own database.
removed_registers
    Registers of the base netlist that the patched netlist lacks.

Registers behind an inferred clock gate (ICGx2 from clockgate) get no gate
in the patch. Their D pin takes a hold mux, D = enable ? d : Q, built from
NOR2 and AO21 on the flop's own QN, and their clock is the gate's source.
A changed register keeps its base gate when both enables are proved equal.
"""

import argparse
import fnmatch
import gzip
import itertools
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time


class DiffError(Exception):
    pass


# Liberty

LIBERTY_TOKENS = re.compile(
    r'(?<![\w])(cell|pin|bus)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|(?<![\w])(direction|function|next_state|clocked_on|clock_gating_integrated_cell'
    r'|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)'
    r'\s*:\s*"?([^;"]*)"?\s*;'
    r'|(?<![\w])(ff|latch|statetable)\s*\(')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.ff_vars = None
        self.next_state = None
        self.clocked_on = None
        self.gate_pins = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        cell = None
        pin = None
        for match in LIBERTY_TOKENS.finditer(text):
            group, name, key, value, sequential = match.groups()
            if group == "cell":
                cell = Cell(name.strip())
                cells[cell.name] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.strip()
            elif sequential == "ff":
                cell.kind = "ff"
                head = text[match.end():text.index(")", match.end())]
                cell.ff_vars = [part.strip().strip('"') for part in head.split(",")]
            elif sequential in ("latch", "statetable"):
                if cell.kind == "comb":
                    cell.kind = "latch"
            elif key == "direction" and pin is not None:
                cell.directions[pin] = value.strip()
            elif key == "function" and pin is not None:
                cell.functions[pin] = value.strip()
            elif key == "next_state":
                cell.next_state = value.strip()
            elif key == "clocked_on":
                cell.clocked_on = value.strip()
            elif key == "clock_gating_integrated_cell":
                cell.kind = "icg"
            elif key.startswith("clock_gate_") and value.strip() == "true" and pin is not None:
                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
    for cell in cells.values():
        outputs = cell.outputs()
        if cell.kind == "comb" and outputs and not all(pin in cell.functions for pin in outputs):
            cell.kind = "macro"
        if cell.kind == "icg" and set(cell.gate_pins) != {"clock", "enable", "test", "out"}:
            raise DiffError(f"clock gate {cell.name}: pins not marked in its Liberty")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise DiffError(f"Liberty function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise DiffError(f"Liberty function not understood: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise DiffError(f"Liberty function not understood: {text}")
        return ("var", token)

    node = or_expr()
    if position != len(tokens):
        raise DiffError(f"Liberty function not understood: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def truth_table(node, names):
    table = 0
    for index in range(1 << len(names)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
        table |= evaluate(node, values) << index
    return table


# Netlist

VERILOG_TOKENS = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)"
    r"|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}:;,.=#])",
    re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKENS.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        escaped, name, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise DiffError(f"{path}:{line}: not understood: {text[position:position + 60]!r}")
    return tokens


def constant_bits(number):
    if "'" not in number:
        raise DiffError(f"unsized constant {number}")
    width, value = number.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        raise DiffError(f"constant with x or z: {number}")
    number_value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width) if width else 32
    return [str((number_value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    """A flat netlist of one module: cells with pin-to-bit maps, bits named
    "net" or "net[i]", and the constants "0" and "1"."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.connect()

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            tokens = tokenize(handle.read(), path)
        position = 0

        def expect(kind, value=None):
            nonlocal position
            token = tokens[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise DiffError(f"{path}: expected {value or kind}, found {token[1]!r}")
            position += 1
            return token[1]

        def bit_range():
            if tokens[position] == ("sym", "["):
                expect("sym", "[")
                msb = int(expect("num"))
                expect("sym", ":")
                lsb = int(expect("num"))
                expect("sym", "]")
                return msb, lsb
            return None

        def expression():
            nonlocal position
            token = tokens[position]
            if token == ("sym", "{"):
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", "}")
                    return bits
            if token[0] == "num":
                position += 1
                return constant_bits(token[1])
            name = expect("id")
            if tokens[position] == ("sym", "["):
                position += 1
                high = int(expect("num"))
                low = high
                if tokens[position] == ("sym", ":"):
                    position += 1
                    low = int(expect("num"))
                expect("sym", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return self.bits(name)

        modules = 0
        while position < len(tokens):
            keyword = expect("id")
            if keyword != "module":
                raise DiffError(f"{path}: expected module, found {keyword!r}")
            modules += 1
            if modules > 1:
                raise DiffError(f"{path}: more than one module, the netlist must be flat")
            expect("id")
            while tokens[position] != ("sym", ";"):
                position += 1
            position += 1
            while True:
                keyword = expect("id")
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    if tokens[position] == ("id", "signed"):
                        position += 1
                    span = bit_range()
                    names = [expect("id")]
                    while tokens[position] == ("sym", ","):
                        position += 1
                        names.append(expect("id"))
                    expect("sym", ";")
                    for name in names:
                        self.widths[name] = span
                        if keyword != "wire":
                            self.ports[name] = keyword
                elif keyword == "assign":
                    left = expression()
                    expect("sym", "=")
                    right = expression()
                    expect("sym", ";")
                    if len(left) != len(right):
                        raise DiffError(f"{path}: assign of unequal widths")
                    for target, source in zip(left, right):
                        self.aliases[target] = source
                else:
                    cell = keyword
                    if tokens[position] == ("sym", "#"):
                        raise DiffError(f"{path}: parameters on cell {cell}")
                    name = expect("id")
                    expect("sym", "(")
                    pins = {}
                    while tokens[position] != ("sym", ")"):
                        expect("sym", ".")
                        pin = expect("id")
                        expect("sym", "(")
                        bits = expression() if tokens[position] != ("sym", ")") else []
                        expect("sym", ")")
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                        if tokens[position] == ("sym", ","):
                            position += 1
                    expect("sym", ")")
                    expect("sym", ";")
                    if name in self.instances:
                        raise DiffError(f"{path}: instance {name} twice")
                    self.instances[name] = (cell, pins)

    def bits(self, name):
        if name not in self.widths:
            raise DiffError(f"{self.path}: {name} is not declared")
        span = self.widths[name]
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise DiffError(f"{self.path}: assign loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def connect(self):
        self.driver = {"0": ("const", 0), "1": ("const", 1)}
        self.sinks = {}
        self.port_bits = {"input": [], "output": []}
        for name, direction in self.ports.items():
            if direction == "inout":
                raise DiffError(f"{self.path}: inout port {name}")
            for bit in self.bits(name):
                self.port_bits[direction].append(bit)
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for name, (cell_name, pins) in self.instances.items():
            cell = self.library.get(cell_name)
            if cell is None:
                raise DiffError(f"{self.path}: cell {cell_name} of {name} is in no Liberty file")
            for pin, bit in list(pins.items()):
                bit = self.resolve(bit)
                pins[pin] = bit
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction == "output":
                    if bit in self.driver:
                        raise DiffError(f"{self.path}: {bit} has more than one driver")
                    self.driver[bit] = ("cell", name, pin)
                elif direction == "input":
                    self.sinks.setdefault(bit, []).append((name, pin))
                else:
                    raise DiffError(f"{self.path}: pin {pin} of {cell_name} has no direction")
        for bit in self.port_bits["output"]:
            resolved = self.resolve(bit)
            self.sinks.setdefault(resolved, []).append(("port", bit))
        for bit in self.sinks:
            if bit not in self.driver:
                raise DiffError(f"{self.path}: {bit} has no driver")

    def cell(self, name):
        return self.library[self.instances[name][0]]


# Registers and clock gates

FLOP_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
AUTO_NAME = re.compile(r"^_\d+_$")


def registers(netlist):
    found = {}
    for name, (cell_name, _) in netlist.instances.items():
        if netlist.library[cell_name].kind != "ff":
            continue
        match = FLOP_NAME.match(name)
        rtl = match.group(1) if match else name
        if rtl in found:
            raise DiffError(f"{netlist.path}: registers {found[rtl]} and {name} share the RTL name {rtl}")
        found[rtl] = name
    return found


def flop_pins(cell):
    """D pin, clock pin, and for each output pin its function of the stored
    D value S, as a truth table over [S]."""
    node = parse_function(cell.next_state or "")
    data = sorted(variables(node))
    if len(data) != 1 or cell.clocked_on is None or not re.fullmatch(r"\w+", cell.clocked_on):
        raise DiffError(f"flop {cell.name}: only a plain D flop is handled")
    outputs = {}
    for pin in cell.outputs():
        function = parse_function(cell.functions[pin])
        table = 0
        for stored in (0, 1):
            state = evaluate(node, {data[0]: stored})
            values = {cell.ff_vars[0]: state, cell.ff_vars[1]: 1 - state}
            table |= evaluate(function, values) << stored
        outputs[pin] = table
    return data[0], cell.clocked_on, outputs


def clock_source(netlist, bit):
    """Follows a clock net through inferred gates to a port or an RTL gate.
    Gives the source and the inferred gate on the way, if any."""
    inferred = None
    for _ in range(8):
        driver = netlist.driver.get(bit)
        if driver is None:
            raise DiffError(f"{netlist.path}: clock net {bit} has no driver")
        if driver[0] == "port":
            return {"kind": "port", "port": driver[1]}, inferred
        if driver[0] != "cell":
            raise DiffError(f"{netlist.path}: clock net {bit} is a constant")
        cell = netlist.cell(driver[1])
        if cell.kind == "icg" and AUTO_NAME.match(driver[1]):
            if inferred is not None:
                raise DiffError(f"{netlist.path}: two inferred gates in a row at {driver[1]}")
            inferred = driver[1]
            bit = netlist.instances[driver[1]][1][cell.gate_pins["clock"]]
            continue
        if cell.kind == "icg":
            return {"kind": "gate", "instance": driver[1], "pin": driver[2]}, inferred
        raise DiffError(f"{netlist.path}: clock net {bit} comes from {driver[1]} ({cell.name})")
    raise DiffError(f"{netlist.path}: clock net {bit} is too deep")


# Function graph shared by both netlists
# A node is a leaf, a constant, or a function (as a truth table) of other
# nodes. Equal keys get one node, so a cone equal in structure in both
# netlists is the same node.

BUFFER = 0b10
INVERTER = 0b01
MUX = 0b11011000  # inputs (select, one, zero)


class Graph:
    def __init__(self):
        self.keys = {}
        self.nodes = []
        self.constant = [self.add(("const", 0)), self.add(("const", 1))]

    def add(self, key):
        node = self.keys.get(key)
        if node is None:
            node = len(self.nodes)
            self.keys[key] = node
            self.nodes.append(key)
        return node

    def leaf(self, *key):
        return self.add(("leaf",) + key)

    def gate(self, table, children):
        children = tuple(children)
        if len(children) == 1:
            if table == BUFFER:
                return children[0]
            child = self.nodes[children[0]]
            if table == INVERTER and child[0] == "gate" and child[1] == INVERTER and len(child[2]) == 1:
                return child[2][0]
        if all(self.nodes[child][0] == "const" for child in children):
            index = sum(self.nodes[child][1] << bit for bit, child in enumerate(children))
            return self.constant[(table >> index) & 1]
        return self.add(("gate", table, children))

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.nodes[node][0] == "gate":
                stack.extend(self.nodes[node][2])
        return sorted(seen)


class Functions:
    """Maps the nets of one netlist into the graph."""

    def __init__(self, netlist, graph, register_names):
        self.netlist = netlist
        self.graph = graph
        self.memo = {}
        self.register_of = {instance: rtl for rtl, instance in register_names.items()}
        self.tables = {}
        self.open = set()

    def cell_table(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.tables:
            node = parse_function(cell.functions[pin])
            inputs = cell.inputs()
            unknown = variables(node) - set(inputs)
            if unknown:
                raise DiffError(f"{cell.name}/{pin}: function reads {sorted(unknown)}")
            self.tables[key] = (inputs, truth_table(node, inputs))
        return self.tables[key]

    def net(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        graph = self.graph
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise DiffError(f"{self.netlist.path}: {current} has no driver")
            if driver[0] == "const":
                self.memo[current] = graph.constant[driver[1]]
            elif driver[0] == "port":
                self.memo[current] = graph.leaf("port", driver[1])
            else:
                name, pin = driver[1], driver[2]
                cell = self.netlist.cell(name)
                if cell.kind == "ff":
                    _, _, outputs = flop_pins(cell)
                    state = graph.leaf("register", self.register_of[name])
                    self.memo[current] = graph.gate(outputs[pin], [state])
                elif cell.kind == "comb" and not cell.inputs():
                    _, table = self.cell_table(cell, pin)
                    self.memo[current] = graph.constant[table & 1]
                elif cell.kind == "comb":
                    inputs, table = self.cell_table(cell, pin)
                    pins = self.netlist.instances[name][1]
                    if any(input_pin not in pins for input_pin in inputs):
                        raise DiffError(f"{self.netlist.path}: {name} leaves an input open")
                    pending = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in self.memo]
                    if pending:
                        if any(pending_bit in self.open for pending_bit in pending):
                            raise DiffError(f"{self.netlist.path}: combinational loop through {name}")
                        self.open.add(current)
                        stack.extend(pending)
                        continue
                    self.memo[current] = graph.gate(table, [self.memo[pins[input_pin]] for input_pin in inputs])
                else:
                    self.memo[current] = graph.leaf(cell.kind, name, pin)
            self.open.discard(current)
            stack.pop()
        return self.memo[bit]


# Simulation and proof

def compile_table(arity, table):
    """Python expression of a truth table, by Shannon expansion over x0..xk-1."""
    def expand(table, size):
        if size == 0:
            return "M" if table & 1 else "0"
        half = 1 << (size - 1)
        mask = (1 << half) - 1
        low, high = table & mask, (table >> half) & mask
        if low == high:
            return expand(low, size - 1)
        name = f"x{size - 1}"
        high_text, low_text = expand(high, size - 1), expand(low, size - 1)
        parts = []
        if high_text != "0":
            parts.append(name if high_text == "M" else f"({name} & ({high_text}))")
        if low_text != "0":
            parts.append(f"(M ^ {name})" if low_text == "M" else f"((M ^ {name}) & ({low_text}))")
        return " | ".join(parts)

    arguments = ", ".join(f"x{index}" for index in range(arity))
    return eval(f"lambda M, {arguments}: {expand(table, arity)}" if arity else "lambda M: " + expand(table, 0))


class Simulator:
    def __init__(self, graph, patterns, seed):
        self.graph = graph
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.functions = {}

    def value(self, node):
        return self.values[node]

    def run(self, roots):
        graph, mask = self.graph, self.mask
        for node in graph.cone(roots):
            if node in self.values:
                continue
            key = graph.nodes[node]
            if key[0] == "const":
                self.values[node] = mask if key[1] else 0
            elif key[0] == "leaf":
                self.values[node] = self.random.getrandbits(mask.bit_length())
            else:
                table, children = key[1], key[2]
                function = self.functions.get((len(children), table))
                if function is None:
                    function = compile_table(len(children), table)
                    self.functions[(len(children), table)] = function
                self.values[node] = function(mask, *(self.values[child] for child in children))


def write_blif(graph, path, roots, inputs):
    with open(path, "w") as handle:
        handle.write(".model cone\n.inputs " + " ".join(f"v{node}" for node in inputs) + "\n")
        handle.write(".outputs " + " ".join(f"f{index}" for index in range(len(roots))) + "\n")
        for node in graph.cone(roots):
            key = graph.nodes[node]
            if key[0] == "leaf":
                continue
            if key[0] == "const":
                handle.write(f".names n{node}\n" + ("1\n" if key[1] else ""))
                continue
            table, children = key[1], key[2]
            names = " ".join(f"v{child}" if graph.nodes[child][0] == "leaf" else f"n{child}"
                             for child in children)
            handle.write(f".names {names} n{node}\n")
            for index in range(1 << len(children)):
                if (table >> index) & 1:
                    handle.write("".join(str((index >> bit) & 1) for bit in range(len(children))) + " 1\n")
        for index, root in enumerate(roots):
            source = f"v{root}" if graph.nodes[root][0] == "leaf" else f"n{root}"
            handle.write(f".names {source} f{index}\n1 1\n")
        handle.write(".end\n")


def run_cec(graph, groups, abc, conflicts, seconds, sat_only, workdir):
    """One cec per group of pairs, all in one ABC session."""
    commands = []
    for index, group in enumerate(groups):
        left = [pair[0] for pair in group]
        right = [pair[1] for pair in group]
        leaves = [node for node in graph.cone(left + right) if graph.nodes[node][0] == "leaf"]
        write_blif(graph, os.path.join(workdir, f"base_{index}.blif"), left, leaves)
        write_blif(graph, os.path.join(workdir, f"patched_{index}.blif"), right, leaves)
        commands.append(f"cec {'-s ' if sat_only else ''}-C {conflicts} -T {seconds} "
                        f"base_{index}.blif patched_{index}.blif")
    with open(os.path.join(workdir, "prove.abc"), "w") as handle:
        handle.write("\n".join(commands) + "\n")
    # ABC takes -T as a hint and can overrun it several times over
    limit = len(groups) * (4 * seconds + 10) + 120
    try:
        result = subprocess.run([abc, "-f", "prove.abc"], cwd=workdir, capture_output=True,
                                text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise DiffError(f"{abc} took more than {limit} s")
    verdicts = []
    for line in result.stdout.splitlines():
        words = line.strip().lower()
        if not words.startswith("networks are "):
            continue
        if words.startswith("networks are not equivalent"):
            verdicts.append("different")
        elif words.startswith("networks are undecided"):
            verdicts.append("undecided")
        elif words.startswith("networks are equivalent"):
            verdicts.append("equal")
        else:
            raise DiffError(f"{abc}: verdict not understood: {line.strip()}")
    if result.returncode != 0 or len(verdicts) != len(groups):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise DiffError(f"{abc} gave {len(verdicts)} verdicts for {len(groups)} proofs "
                        f"(exit {result.returncode}):\n{tail}")
    return verdicts


def prove(graph, pairs, abc, conflicts, seconds, sat_only, workdir):
    """cec of each pair of nodes: "equal", "different" or "undecided". All
    pairs are tried as one miter first, and a group that fails is halved
    until its pairs stand alone."""
    if not pairs:
        return []
    if shutil.which(abc) is None:
        raise DiffError(f"{abc} not found")
    verdicts = [None] * len(pairs)
    groups = [list(range(len(pairs)))]
    while groups:
        results = run_cec(graph, [[pairs[index] for index in group] for group in groups],
                          abc, conflicts, seconds, sat_only, workdir)
        halves = []
        for group, verdict in zip(groups, results):
            if verdict == "equal" or len(group) == 1:
                for index in group:
                    verdicts[index] = verdict
            else:
                middle = len(group) // 2
                halves += [group[:middle], group[middle:]]
        groups = halves
    return verdicts


class Decider:
    """Equal or not, for pairs of nodes: structure, then random simulation,
    then cec for what simulation cannot tell apart."""

    def __init__(self, graph, arguments, workdir):
        self.graph = graph
        self.arguments = arguments
        self.workdir = workdir
        self.counts = {"structural": 0, "simulation": 0, "sat_equal": 0, "sat_different": 0, "undecided": 0}

    def decide(self, pairs):
        verdicts = {}
        pending = []
        for pair in pairs:
            if pair[0] == pair[1]:
                verdicts[pair] = "equal"
                self.counts["structural"] += 1
            else:
                pending.append(pair)
        simulator = Simulator(self.graph, self.arguments.patterns, self.arguments.seed)
        simulator.run([node for pair in pending for node in pair])
        to_prove = []
        for pair in pending:
            if simulator.value(pair[0]) != simulator.value(pair[1]):
                verdicts[pair] = "different"
                self.counts["simulation"] += 1
            else:
                to_prove.append(pair)
        results = prove(self.graph, to_prove, self.arguments.abc, self.arguments.conflicts,
                        self.arguments.seconds, self.arguments.sat_only, self.workdir)
        for pair, verdict in zip(to_prove, results):
            verdicts[pair] = verdict
            self.counts[{"equal": "sat_equal", "different": "sat_different",
                         "undecided": "undecided"}[verdict]] += 1
        return verdicts


# Diff

class Point:
    """A sink compared in both netlists."""

    def __init__(self, kind, name, base, patched):
        self.kind = kind
        self.name = name
        self.base = base
        self.patched = patched


def describe_register(netlist, functions, instance):
    cell = netlist.cell(instance)
    data_pin, clock_pin, outputs = flop_pins(cell)
    pins = netlist.instances[instance][1]
    source, inferred = clock_source(netlist, pins[clock_pin])
    data = functions.net(pins[data_pin])
    enable = None
    enable_bit = None
    if inferred is not None:
        gate_cell = netlist.cell(inferred)
        enable_bit = netlist.instances[inferred][1][gate_cell.gate_pins["enable"]]
        enable = functions.net(enable_bit)
    return {"instance": instance, "cell": cell.name, "data_pin": data_pin, "clock_pin": clock_pin,
            "outputs": outputs, "data": data, "data_bit": pins[data_pin], "source": source,
            "gate": inferred, "enable": enable, "enable_bit": enable_bit}


def next_state(graph, register, description):
    if description["enable"] is None:
        return description["data"]
    state = graph.leaf("register", register)
    return graph.gate(MUX, [description["enable"], description["data"], state])


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


class PatchBuilder:
    def __init__(self, patched, functions, base, base_registers, new_registers, arguments):
        self.patched = patched
        self.functions = functions
        self.base = base
        self.leaf_nodes = {}
        self.base_registers = base_registers
        self.new_registers = new_registers
        self.arguments = arguments
        self.cells = []
        self.nets = []
        self.leaves = {}
        self.net_names = {}
        self.used_names = set()
        self.patched_registers = registers(patched)
        self.register_of = {instance: rtl for rtl, instance in self.patched_registers.items()}

    def unique(self, name):
        candidate = name
        for index in itertools.count(1):
            if candidate not in self.used_names:
                self.used_names.add(candidate)
                return candidate
            candidate = f"{name}_{index}"

    def leaf(self, name, source, node):
        self.leaves.setdefault(name, source)
        self.leaf_nodes.setdefault(name, node)
        return name

    def register_leaf(self, register, pin):
        patched_cell = self.patched.cell(self.patched_registers[register])
        table = flop_pins(patched_cell)[2][pin]
        if register in self.new_registers:
            instance, new = self.new_registers[register], True
        else:
            instance, new = self.base_registers[register], False
            if flop_pins(self.base.cell(instance))[2].get(pin) != table:
                raise DiffError(f"{register}: pin {pin} differs between the netlists' flops")
        node = self.functions.graph.gate(table, [self.functions.graph.leaf("register", register)])
        return self.leaf(f"leaf:{instance}/{pin}", {"kind": "register", "instance": instance,
                                                    "pin": pin, "new": new}, node)

    def net(self, bit):
        """The patch's name for a net of the patched netlist, copying its cone."""
        if bit in self.net_names:
            return self.net_names[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.net_names:
                stack.pop()
                continue
            driver = self.patched.driver[current]
            if driver[0] == "const":
                self.net_names[current] = self.leaf(f"leaf:{driver[1]}", {"kind": "constant", "value": driver[1]},
                                                    self.functions.net(current))
            elif driver[0] == "port":
                self.net_names[current] = self.leaf(f"leaf:{driver[1]}", {"kind": "port", "port": driver[1]},
                                                    self.functions.net(current))
            else:
                name, pin = driver[1], driver[2]
                cell = self.patched.cell(name)
                if cell.kind == "ff":
                    self.net_names[current] = self.register_leaf(self.register_of[name], pin)
                elif cell.kind == "comb" and not cell.inputs():
                    value = evaluate(parse_function(cell.functions[pin]), {})
                    self.net_names[current] = self.leaf(f"leaf:{value}", {"kind": "constant", "value": value},
                                                        self.functions.net(current))
                elif cell.kind == "comb":
                    pins = self.patched.instances[name][1]
                    pending = [pins[input_pin] for input_pin in cell.inputs() if pins[input_pin] not in self.net_names]
                    if pending:
                        stack.extend(pending)
                        continue
                    self.copy_cell(name)
                else:
                    kind = "gate" if cell.kind == "icg" else cell.kind
                    if name not in self.base.instances:
                        raise DiffError(f"{current} comes from {name}, which the base netlist lacks")
                    self.net_names[current] = self.leaf(f"leaf:{name}/{pin}",
                                                        {"kind": kind, "instance": name, "pin": pin},
                                                        self.functions.net(current))
            stack.pop()
        return self.net_names[bit]

    def copy_cell(self, name):
        cell_name, pins = self.patched.instances[name]
        cell = self.patched.library[cell_name]
        mapped = {}
        for pin in cell.inputs():
            mapped[pin] = self.net_names[pins[pin]]
        for pin in cell.outputs():
            if pin in pins:
                net = self.unique("eco" + ("" if pins[pin].startswith("_") else "_") + sanitize(pins[pin]))
                self.nets.append(net)
                self.net_names[pins[pin]] = net
                mapped[pin] = net
        instance = self.unique("eco" + ("" if name.startswith("_") else "_") + sanitize(name))
        self.cells.append({"instance": instance, "cell": cell_name, "pins": mapped, "from": name})

    def hold(self, register, enable, data, outputs):
        """D = enable ? data : Q, where Q is the inverse of the flop's QN."""
        inverted = [pin for pin, table in outputs.items() if table == INVERTER]
        if not inverted:
            raise DiffError(f"{register}: the hold mux needs a flop with QN")
        output_pin = inverted[0]
        nor_cell, ao_cell = self.arguments.hold_cells
        stem = "eco_hold_" + sanitize(register)
        held = self.unique(stem + "_held")
        out = self.unique(stem + "_d")
        self.nets += [held, out]
        state = self.register_leaf(register, output_pin)
        self.cells.append({"instance": self.unique(stem + "_nor"), "cell": nor_cell,
                           "pins": {"A": enable, "B": state, "Y": held}, "from": "hold"})
        self.cells.append({"instance": self.unique(stem + "_ao"), "cell": ao_cell,
                           "pins": {"A1": enable, "A2": data, "B": held, "Y": out}, "from": "hold"})
        return out


def dead_cells(base, cut_pins):
    """Base cells left without loads once the given (instance, pin) sinks are
    rewired, swept until nothing changes. Flops and macros are kept."""
    loads = {bit: set(sinks) for bit, sinks in base.sinks.items()}
    for instance, pin in cut_pins:
        bit = base.instances[instance][1][pin] if instance != "port" else base.resolve(pin)
        loads.get(bit, set()).discard((instance, pin))
    outputs = {}
    for bit, driver in base.driver.items():
        if driver[0] == "cell":
            outputs.setdefault(driver[1], []).append(bit)
    dead = set()
    candidates = [base.driver[bit][1] for bit, sinks in loads.items()
                  if not sinks and base.driver.get(bit, ("",))[0] == "cell"]
    while candidates:
        name = candidates.pop()
        if name in dead:
            continue
        cell = base.cell(name)
        if cell.kind not in ("comb", "icg"):
            continue
        if any(loads.get(bit) for bit in outputs.get(name, [])):
            continue
        dead.add(name)
        for pin, bit in base.instances[name][1].items():
            if (name, pin) in loads.get(bit, ()):
                loads[bit].discard((name, pin))
                if not loads[bit] and base.driver.get(bit, ("",))[0] == "cell":
                    candidates.append(base.driver[bit][1])
    return sorted(dead)


def check_patch(graph, patch, leaf_nodes, library, checks, arguments):
    """Simulates the new cells against the patched netlist's functions of the
    registers and pins that they serve."""
    simulator = Simulator(graph, arguments.patterns, arguments.seed + 1)
    roots = list(leaf_nodes.values())
    for check in checks:
        roots.append(check["expected"])
        if check.get("kept_enable") is not None:
            roots += [check["kept_enable"], graph.leaf("register", check["register"])]
    simulator.run(roots)
    mask = simulator.mask
    values = {name: simulator.value(node) for name, node in leaf_nodes.items()}
    functions = {}
    pending = list(patch["cells"])
    while pending:
        waiting = []
        for cell in pending:
            lib_cell = library[cell["cell"]]
            inputs = lib_cell.inputs()
            if not all(cell["pins"].get(pin) in values for pin in inputs):
                waiting.append(cell)
                continue
            for pin in lib_cell.outputs():
                if pin not in cell["pins"]:
                    continue
                key = (lib_cell.name, pin)
                if key not in functions:
                    functions[key] = compile_table(len(inputs), truth_table(parse_function(lib_cell.functions[pin]), inputs))
                values[cell["pins"][pin]] = functions[key](mask, *(values[cell["pins"][name]] for name in inputs))
        if len(waiting) == len(pending):
            raise DiffError("patch check: new cells read a net that nothing drives")
        pending = waiting
    for check in checks:
        got = values[check["net"]]
        if check.get("kept_enable") is not None:
            state = simulator.value(graph.leaf("register", check["register"]))
            enable = simulator.value(check["kept_enable"])
            got = (enable & got) | ((mask ^ enable) & state)
        if got != simulator.value(check["expected"]):
            raise DiffError(f"patch check: {check['name']} does not follow the patched netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--expect", nargs="*", default=[], help="RTL name patterns of registers meant to change")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--hold-cells", nargs=2, default=["NOR2x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R"])
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--seconds", type=int, default=60, help="time limit of one proof")
    parser.add_argument("--sat-only", action="store_true", help="cec without fraiging, which decides less")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    try:
        status, report = run(arguments)
    except DiffError as error:
        print(f"eco_cone_diff: {error}", file=sys.stderr)
        return 2
    report.append(f"Run time: {time.time() - started:.1f} s")
    text = "\n".join(report) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if status == "complete" else 1


def run(arguments):
    library = read_liberty(arguments.liberty)
    for cell in arguments.hold_cells:
        if cell not in library:
            raise DiffError(f"hold mux cell {cell} is in no Liberty file")
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.dont_use):
            raise DiffError(f"hold mux cell {cell} is a dont-use cell")
    nor_cell, ao_cell = (library[cell] for cell in arguments.hold_cells)
    if nor_cell.inputs() != ["A", "B"] or ao_cell.inputs() != ["A1", "A2", "B"]:
        raise DiffError("hold mux cells must be NOR2 (A, B) and AO21 (A1, A2, B)")

    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)
    if base.ports != patched.ports or any(base.widths[name] != patched.widths[name] for name in base.ports):
        raise DiffError("the netlists have different ports")
    base_registers = registers(base)
    patched_registers = registers(patched)

    graph = Graph()
    base_functions = Functions(base, graph, base_registers)
    patched_functions = Functions(patched, graph, patched_registers)

    # Compare points
    points = []
    base_descriptions = {}
    patched_descriptions = {}
    for register in sorted(set(base_registers) & set(patched_registers)):
        base_descriptions[register] = describe_register(base, base_functions, base_registers[register])
        patched_descriptions[register] = describe_register(patched, patched_functions, patched_registers[register])
        points.append(Point("register", register,
                            next_state(graph, register, base_descriptions[register]),
                            next_state(graph, register, patched_descriptions[register])))
    for name in sorted(set(base.instances) & set(patched.instances)):
        base_cell, patched_cell = base.cell(name), patched.cell(name)
        if base_cell.kind not in ("icg", "macro") or AUTO_NAME.match(name):
            continue
        if base_cell.kind != patched_cell.kind:
            raise DiffError(f"{name} is a {base_cell.kind} in one netlist and a {patched_cell.kind} in the other")
        for pin in base_cell.inputs() if base_cell.kind == "icg" else sorted(base.instances[name][1]):
            if base_cell.kind == "icg" and pin == base_cell.gate_pins["test"]:
                continue
            if base_cell.directions.get(pin, base_cell.directions.get(pin.split("[")[0])) != "input":
                continue
            if pin not in patched.instances[name][1]:
                raise DiffError(f"{name}/{pin} is unconnected in the patched netlist")
            points.append(Point(base_cell.kind, (name, pin),
                                base_functions.net(base.instances[name][1][pin]),
                                patched_functions.net(patched.instances[name][1][pin])))
    for bit in base.port_bits["output"]:
        points.append(Point("port", bit, base_functions.net(base.resolve(bit)),
                            patched_functions.net(patched.resolve(bit))))
    for name in sorted(set(base.instances) ^ set(patched.instances)):
        netlist = base if name in base.instances else patched
        if netlist.cell(name).kind == "macro" or (netlist.cell(name).kind == "icg" and not AUTO_NAME.match(name)):
            raise DiffError(f"{name} ({netlist.cell(name).name}) is only in {netlist.path}")

    # Next-state functions, then enables of gated registers for those that change
    workdir = tempfile.mkdtemp(prefix="eco_cone_diff.")
    try:
        decider = Decider(graph, arguments, workdir)
        verdicts = decider.decide([(point.base, point.patched) for point in points])
        changed = []
        undecided = []
        for point in points:
            verdict = verdicts[(point.base, point.patched)]
            same_clock = point.kind != "register" or \
                base_descriptions[point.name]["source"] == patched_descriptions[point.name]["source"]
            if verdict == "undecided":
                undecided.append(point)
            if verdict != "equal" or not same_clock:
                changed.append(point)
        enable_pairs = []
        for point in changed:
            if point.kind != "register":
                continue
            before, after = base_descriptions[point.name], patched_descriptions[point.name]
            if before["enable"] is not None and after["enable"] is not None and before["source"] == after["source"]:
                enable_pairs.append((before["enable"], after["enable"]))
        enable_verdicts = decider.decide(enable_pairs)
    finally:
        shutil.rmtree(workdir, ignore_errors=True)

    # Patch
    new_names = sorted(set(patched_registers) - set(base_registers))
    removed_names = sorted(set(base_registers) - set(patched_registers))
    new_registers = {register: patched_registers[register] for register in new_names}
    builder = PatchBuilder(patched, patched_functions, base, base_registers, new_registers, arguments)
    register_entries = []
    pin_entries = []
    cut_pins = []
    checks = []

    def expected(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.expect)

    def clock_entry(source):
        if source["kind"] == "gate" and source["instance"] not in base.instances:
            raise DiffError(f"clock gate {source['instance']} is not in the base netlist")
        return source

    for point in changed:
        if point.kind == "register":
            before, after = base_descriptions[point.name], patched_descriptions[point.name]
            if after["outputs"] != before["outputs"]:
                raise DiffError(f"{point.name}: the flop's outputs differ between the netlists")
            data = builder.net(after["data_bit"])
            keep_gate = after["enable"] is not None and before["enable"] is not None and \
                before["source"] == after["source"] and \
                enable_verdicts.get((before["enable"], after["enable"])) == "equal"
            if after["enable"] is not None and not keep_gate:
                enable = builder.net(after["enable_bit"])
                d_net = builder.hold(point.name, enable, data, after["outputs"])
            else:
                enable = None
                d_net = data
            moves = before["gate"] is not None and not keep_gate or before["source"] != after["source"]
            register_entries.append({
                "name": point.name, "change": "changed", "instance": before["instance"],
                "cell": after["cell"], "d_net": d_net,
                "clock": clock_entry(after["source"]) if moves else None,
                "enable": enable, "gate_kept": keep_gate, "expected": expected(point.name),
                "proof": verdicts[(point.base, point.patched)]})
            cut_pins.append((before["instance"], before["data_pin"]))
            if moves:
                cut_pins.append((before["instance"], before["clock_pin"]))
            checks.append({"name": point.name, "net": d_net, "expected": point.patched,
                           "register": point.name,
                           "kept_enable": before["enable"] if keep_gate else None})
        elif point.kind == "port":
            net = builder.net(patched.resolve(point.name))
            pin_entries.append({"kind": "port", "port": point.name, "net": net})
            cut_pins.append(("port", point.name))
            checks.append({"name": point.name, "net": net, "expected": point.patched})
        else:
            name, pin = point.name
            net = builder.net(patched.instances[name][1][pin])
            pin_entries.append({"kind": "gate" if point.kind == "icg" else point.kind,
                                "instance": name, "pin": pin, "net": net})
            cut_pins.append((name, pin))
            checks.append({"name": f"{name}/{pin}", "net": net, "expected": point.patched})

    for register in new_names:
        after = describe_register(patched, patched_functions, patched_registers[register])
        data = builder.net(after["data_bit"])
        enable = None
        d_net = data
        if after["enable"] is not None:
            enable = builder.net(after["enable_bit"])
            d_net = builder.hold(register, enable, data, after["outputs"])
        register_entries.append({
            "name": register, "change": "new", "instance": after["instance"], "cell": after["cell"],
            "d_net": d_net, "clock": clock_entry(after["source"]), "enable": enable,
            "gate_kept": False, "expected": True, "proof": None})
        checks.append({"name": register, "net": d_net, "expected": next_state(graph, register, after)})

    for cell in builder.cells:
        if any(fnmatch.fnmatchcase(cell["cell"], pattern) for pattern in arguments.dont_use):
            raise DiffError(f"{cell['instance']} would be a dont-use cell {cell['cell']}")
    dead = dead_cells(base, cut_pins)
    status = "undecided" if decider.counts["undecided"] else "complete"
    flops = sum(1 for entry in register_entries if entry["change"] == "new")
    patch = {
        "format": "eco-cone-diff 1",
        "status": status,
        "base": arguments.base,
        "patched": arguments.patched,
        "summary": {
            "registers_compared": sum(1 for point in points if point.kind == "register"),
            "registers_changed": sum(1 for entry in register_entries if entry["change"] == "changed"),
            "registers_new": flops,
            "registers_removed": len(removed_names),
            "pins_changed": len(pin_entries),
            "cells_added": len(builder.cells),
            "flops_added": flops,
            "dead_cells": len(dead),
            "proofs": decider.counts,
        },
        "registers": register_entries,
        "pins": pin_entries,
        "cells": builder.cells,
        "nets": builder.nets,
        "leaves": dict(sorted(builder.leaves.items())),
        "dead_cells": dead,
        "removed_registers": [base_registers[name] for name in removed_names],
    }
    check_patch(graph, patch, builder.leaf_nodes, library, checks, arguments)
    out = arguments.out
    if status != "complete":
        out = re.sub(r"(\.json)?$", ".undecided.json", out, count=1)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    with open(out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    # Report
    summary = patch["summary"]
    report = [f"Cone diff: {arguments.base} against {arguments.patched}", ""]
    report.append(f"Registers compared: {summary['registers_compared']}, changed: {summary['registers_changed']}, "
                  f"new: {summary['registers_new']}, removed: {summary['registers_removed']}")
    report.append("Proofs: " + ", ".join(f"{key} {value}" for key, value in decider.counts.items()))
    report.append(f"Cells added: {summary['cells_added']} gates and {flops} flops, "
                  f"dead in the base netlist: {len(dead)}")
    report.append("")
    report.append(f"{'Register':40} {'Change':8} {'Proof':10} {'Clock':24} {'Enable':8} Expected")
    for entry in register_entries:
        clock = "kept" if entry["clock"] is None else \
            entry["clock"].get("port") or entry["clock"].get("instance")
        report.append(f"{entry['name']:40} {entry['change']:8} {entry['proof'] or '-':10} {clock:24} "
                      f"{'hold' if entry['enable'] else ('gate' if entry['gate_kept'] else '-'):8} "
                      f"{'yes' if entry['expected'] else 'NO'}")
    for entry in pin_entries:
        report.append(f"{entry.get('port') or entry['instance'] + '/' + entry['pin']:40} pin")
    unexpected = [entry["name"] for entry in register_entries if not entry["expected"]]
    if unexpected:
        report.append("")
        report.append(f"Changed but not expected: {len(unexpected)}")
    missing = [pattern for pattern in arguments.expect
               if not any(fnmatch.fnmatchcase(entry["name"], pattern) for entry in register_entries)]
    if missing:
        report.append(f"Expected but unchanged: {' '.join(missing)}")
    if removed_names:
        report.append(f"Removed registers: {' '.join(removed_names)}")
    cell_types = {}
    for cell in builder.cells:
        cell_types[cell["cell"]] = cell_types.get(cell["cell"], 0) + 1
    report.append("")
    report.append("New cells: " + ", ".join(f"{name} {count}" for name, count in sorted(cell_types.items())))
    if undecided:
        report.append("")
        report.append(f"UNDECIDED proofs, taken as changed: {' '.join(str(point.name) for point in undecided)}")
        report.append("Result: FAIL")
    else:
        report.append("Result: PASS")
    return status, report


if __name__ == "__main__":
    sys.exit(main())
