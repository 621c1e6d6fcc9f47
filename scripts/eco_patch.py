#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist against a resynthesized reference."""

import argparse
import fnmatch
import glob
import gzip
import heapq
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np


def fail(message):
    print(f"eco_patch: error: {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"[{time.time() - START:7.1f}s] {message}", flush=True)


START = time.time()
sys.setrecursionlimit(200000)

# Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty boolean expression to a Python expression over pin names and the mask M."""
    tokens = [t for t in FUNCTION_TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = "p_" + re.sub(r"\W", "_", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def conjunction():
        left = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def disjunction():
        left = conjunction()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {conjunction()})"
        return left

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return expression, names


def compile_function(text, arguments):
    expression, names = parse_function(text)
    for name in names:
        if name not in arguments:
            raise ValueError(f"function {text!r} names {name}, not among {arguments}")
    parameters = ", ".join(["M"] + ["p_" + re.sub(r"\W", "_", a) for a in arguments])
    return eval(f"lambda {parameters}: {expression}")


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.function_text = {}
        self.buses = {}
        self.clock_pins = set()
        self.ff = None
        self.latch = None
        self.statetable = False
        self.gating = False
        self.gate_pins = {}
        self.state_function = {}

    def finish(self):
        if self.gating:
            self.kind = "gate"
        elif self.ff or self.latch or self.statetable:
            self.kind = "register"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            self.kind = "tie" if not self.inputs else "logic"
        elif self.outputs:
            self.kind = "macro"
        else:
            self.kind = "physical"
        self.compiled = {}
        if self.kind in ("logic", "tie"):
            for pin in self.outputs:
                self.compiled[pin] = compile_function(self.functions[pin], self.inputs)
            self.signature_key = self.truth_key()
        if self.kind == "register":
            self.prepare_register()

    def truth_key(self):
        """Pins and truth tables, so that cells of one function and pin naming compare equal."""
        count = len(self.inputs)
        if count > 12:
            return None
        mask = (1 << (1 << count)) - 1
        columns = []
        for index in range(count):
            column = 0
            for row in range(1 << count):
                if row >> index & 1:
                    column |= 1 << row
            columns.append(column)
        tables = tuple((pin, self.compiled[pin](mask, *columns)) for pin in sorted(self.outputs))
        return (tuple(self.inputs), tables)

    def prepare_register(self):
        group = self.ff or self.latch
        if group is None:
            raise ValueError(f"{self.name}: a state table without ff or latch group is not handled")
        variables = group["variables"]
        arguments = list(self.inputs)
        self.state_variables = variables
        next_text = group.get("next_state") or group.get("data_in")
        if next_text is None:
            raise ValueError(f"{self.name}: no next state")
        self.next_state = compile_function(next_text, arguments)
        self.next_inputs = arguments
        self.async_pins = {}
        for attribute in ("clear", "preset"):
            if attribute in group:
                self.async_pins[attribute] = compile_function(group[attribute], arguments)
        for pin in self.outputs:
            text = self.functions.get(pin)
            if text is None:
                raise ValueError(f"{self.name}: output {pin} has no function")
            self.compiled[pin] = compile_function(text, list(variables))
        clock_text = group.get("clocked_on") or group.get("enable") or ""
        self.clock_pins |= set(re.findall(r"[A-Za-z_]\w*", clock_text))
        # Polarity of the stored variable against D, with scan enable and scan input low.
        data_pin = "D" if "D" in arguments else None
        self.positive = True
        if data_pin:
            values = [(1 if a == data_pin else 0) for a in arguments]
            self.positive = self.next_state(1, *values) == 1


def read_liberty(paths):
    cells = {}
    bus_types = {}
    group_open = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^{}]*)\)\s*\{")
    attribute = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            pin = None
            type_name = None
            for line in stream:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opened = group_open.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = CellType(name)
                        cells[name] = cell
                    elif kind == "type":
                        type_name = name
                        bus_types[name] = {}
                    elif cell is not None and kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                        if kind == "bus":
                            pin = {"name": name, "bus": True}
                        elif stack[-2][0] == "bus":
                            pin = None
                        else:
                            pin = {"name": name, "bus": False}
                        if pin is not None:
                            pin["attributes"] = {}
                    elif cell is not None and kind in ("ff", "latch"):
                        variables = [v.strip() for v in name.split(",")]
                        group = {"variables": variables}
                        if kind == "ff":
                            cell.ff = group
                        else:
                            cell.latch = group
                    elif cell is not None and kind == "statetable":
                        cell.statetable = True
                    rest = line[opened.end():]
                    if "}" in rest:
                        stack.pop()
                    continue
                match = attribute.match(line)
                if match and stack:
                    key, value = match.group(1), match.group(2).strip().strip('"')
                    kind = stack[-1][0]
                    if kind == "type" and type_name is not None:
                        bus_types[type_name][key] = value
                    elif cell is not None and kind in ("pin", "bus") and pin is not None:
                        pin["attributes"][key] = value
                    elif cell is not None and kind in ("ff", "latch"):
                        (cell.ff or cell.latch)[key] = value
                    elif cell is not None and kind == "cell":
                        if key == "clock_gating_integrated_cell":
                            cell.gating = True
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if not stack:
                            break
                        kind, name = stack.pop()
                        if kind in ("pin", "bus") and cell is not None and pin is not None and name == pin["name"]:
                            store_pin(cell, pin, bus_types)
                            pin = None
                        elif kind == "cell":
                            cell = None
    for cell in cells.values():
        try:
            cell.finish()
        except ValueError as error:
            fail(str(error))
    return cells


def store_pin(cell, pin, bus_types):
    attributes = pin["attributes"]
    direction = attributes.get("direction")
    name = pin["name"]
    names = [name]
    if pin["bus"]:
        bus_type = bus_types.get(attributes.get("bus_type"), {})
        first = int(bus_type.get("bit_from", 0))
        last = int(bus_type.get("bit_to", 0))
        step = -1 if first > last else 1
        indices = list(range(first, last + step, step))
        cell.buses[name] = indices
        names = [f"{name}[{i}]" for i in indices]
    if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
        cell.clock_pins.add(name)
    if attributes.get("clock_gate_enable_pin") == "true":
        cell.gate_pins["enable"] = name
    if attributes.get("clock_gate_test_pin") == "true":
        cell.gate_pins["test"] = name
    if attributes.get("clock_gate_out_pin") == "true":
        cell.gate_pins["out"] = name
    if direction == "input":
        cell.inputs.extend(names)
    elif direction in ("output", "inout"):
        cell.outputs.extend(names)
        if "function" in attributes and not pin["bus"]:
            cell.functions[name] = attributes["function"]
        if "state_function" in attributes:
            cell.state_function[name] = attributes["state_function"]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+)|(\S))",
    re.S)
CONSTANT_NET = {0: "<const0>", 1: "<const1>"}


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) or match.group(2):
            continue
        if match.group(3) is not None:
            yield ("id", match.group(3))
        elif match.group(4) is not None:
            yield ("id", match.group(4))
        elif match.group(5) is not None:
            yield ("num", match.group(5))
        elif match.group(6) is not None:
            yield ("op", match.group(6))


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "").lower()
        if any(c in "xz" for c in digits):
            digits = digits.replace("x", "0").replace("z", "0")
        value = int(digits, base)
        width = int(size) if size else 32
    return [CONSTANT_NET[value >> i & 1] for i in reversed(range(width))]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.port_order = []
        self.port_decl = {}
        self.port_bits = {}
        self.port_net = {}
        self.instances = {}
        self.instance_order = []

    # parsing

    @staticmethod
    def read(path, cells):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        netlist = Netlist()
        netlist.parse(text, cells)
        netlist.index(cells)
        return netlist

    def parse(self, text, cells):
        tokens = list(verilog_tokens(text))
        position = 0
        ranges = {}
        aliases = []

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                context = " ".join(t[1] for t in tokens[max(0, position - 5):position + 5])
                fail(f"verilog: expected {value!r} near: {context}")
            position += 1

        def parse_range():
            nonlocal position
            expect("[")
            high = int(tokens[position][1])
            position += 1
            low = high
            if tokens[position][1] == ":":
                position += 1
                low = int(tokens[position][1])
                position += 1
            expect("]")
            return high, low

        def bits_of(name, high=None, low=None):
            declared = ranges.get(name)
            if high is None:
                if declared is None:
                    return [name]
                high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                result = []
                while True:
                    result.extend(expression())
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return result
            if kind == "num":
                position += 1
                return constant_bits(value)
            if kind == "id":
                position += 1
                if position < len(tokens) and tokens[position][1] == "[":
                    high, low = parse_range()
                    return bits_of(value, high, low)
                return bits_of(value)
            fail(f"verilog: unexpected {value!r}")

        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module":
                self.module = tokens[position + 1][1]
                position += 2
                if tokens[position][1] == "(":
                    position += 1
                    while tokens[position][1] != ")":
                        if tokens[position][0] == "id":
                            self.port_order.append(tokens[position][1])
                        position += 1
                    position += 1
                expect(";")
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if tokens[position][1] == "[":
                    declared = parse_range()
                while True:
                    name = tokens[position][1]
                    position += 1
                    if declared is not None:
                        ranges[name] = declared
                    if value != "wire":
                        self.port_decl[name] = (value, declared)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail(f"verilog: assign of {len(right)} bits to {len(left)}")
                aliases.extend(zip(left, right))
            elif value == "endmodule":
                position += 1
                break
            elif kind == "id":
                master = value
                name = tokens[position + 1][1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position][1] == ")" else expression()
                    expect(")")
                    connections[pin] = bits
                position += 1
                expect(";")
                pins = {}
                cell = cells.get(master)
                for pin, bits in connections.items():
                    if not bits:
                        continue
                    if cell is not None and pin in cell.buses:
                        indices = cell.buses[pin]
                        if len(bits) != len(indices):
                            fail(f"verilog: {name}.{pin} has {len(bits)} bits, its bus {len(indices)}")
                        for index, bit in zip(indices, bits):
                            pins[f"{pin}[{index}]"] = bit
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        fail(f"verilog: {name}.{pin} has {len(bits)} bits")
                self.instances[name] = Instance(name, master, pins)
                self.instance_order.append(name)
            else:
                fail(f"verilog: unexpected {value!r}")

        # ports and assigned aliases
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("<const"):
                    parent[b] = a
                else:
                    parent[a] = b
        for name in self.port_order:
            direction, declared = self.port_decl[name]
            bits = bits_of(name) if declared else [name]
            self.port_bits[name] = bits
            for bit in bits:
                self.port_net[bit] = find(bit)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net in parent:
                    instance.pins[pin] = find(net)

    def index(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(set)
        self.output_ports = defaultdict(list)
        for name in self.port_order:
            direction = self.port_decl[name][0]
            for bit in self.port_bits[name]:
                net = self.port_net[bit]
                if direction == "input":
                    self.driver[net] = ("$port", bit)
                else:
                    self.output_ports[net].append(bit)
        for constant in CONSTANT_NET.values():
            self.driver[constant] = ("$const", constant)
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    fail(f"no Liberty cell {instance.master} for {instance.name}")
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in self.driver and self.driver[net][0] != "$const":
                        fail(f"net {net} has two drivers, {self.driver[net]} and {instance.name}/{pin}")
                    self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].add((instance.name, pin))
                else:
                    fail(f"{instance.name}: {instance.master} has no pin {pin}")

    # edits

    def cell_of(self, name):
        return self.cells.get(self.instances[name].master)

    def connect(self, name, pin, net):
        instance = self.instances[name]
        cell = self.cell_of(name)
        old = instance.pins.get(pin)
        if pin in cell.outputs:
            if old is not None and self.driver.get(old) == (name, pin):
                del self.driver[old]
            if net is not None:
                previous = self.driver.get(net)
                if previous is not None and previous[0] not in ("$const",):
                    if previous[0] == "$port":
                        fail(f"net {net} is driven by port {previous[1]}")
                    self.instances[previous[0]].pins.pop(previous[1], None)
                self.driver[net] = (name, pin)
        else:
            if old is not None:
                self.loads[old].discard((name, pin))
            if net is not None:
                self.loads[net].add((name, pin))
        if net is None:
            instance.pins.pop(pin, None)
        else:
            instance.pins[pin] = net

    def add_instance(self, name, master, pins):
        if name in self.instances:
            fail(f"instance {name} exists")
        if master not in self.cells:
            fail(f"no Liberty cell {master}")
        self.instances[name] = Instance(name, master, {})
        self.instance_order.append(name)
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def remove_instance(self, name):
        instance = self.instances[name]
        for pin in list(instance.pins):
            self.connect(name, pin, None)
        del self.instances[name]

    def copy(self):
        other = Netlist()
        other.module = self.module
        other.port_order = list(self.port_order)
        other.port_decl = dict(self.port_decl)
        other.port_bits = dict(self.port_bits)
        other.port_net = dict(self.port_net)
        other.instances = {n: Instance(n, i.master, dict(i.pins)) for n, i in self.instances.items()}
        other.instance_order = list(self.instance_order)
        other.cells = self.cells
        other.driver = dict(self.driver)
        other.loads = defaultdict(set, {n: set(s) for n, s in self.loads.items()})
        other.output_ports = defaultdict(list, {n: list(b) for n, b in self.output_ports.items()})
        return other

    # writing

    def write(self, path, remove_ports=(), drop_physical=False):
        ports = [n for n in self.port_order if not any(fnmatch.fnmatchcase(n, p) for p in remove_ports)]
        port_bit_names = {bit for name in ports for bit in self.port_bits[name]}
        simple = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

        def reference(net):
            if net == "<const0>":
                return "1'b0"
            if net == "<const1>":
                return "1'b1"
            if net in port_bit_names or simple.match(net):
                return net
            return f"\\{net} "

        lines = [f"module {self.module} ({', '.join(ports)});"]
        for name in ports:
            direction, declared = self.port_decl[name]
            width = f" [{declared[0]}:{declared[1]}]" if declared else ""
            lines.append(f"  {direction}{width} {name};")
        nets = set()
        for instance in self.instances.values():
            nets.update(instance.pins.values())
        for bit in port_bit_names:
            nets.add(self.port_net[bit])
        for net in sorted(nets):
            if net in port_bit_names or net.startswith("<const"):
                continue
            lines.append(f"  wire {reference(net)};")
        for name in self.instance_order:
            instance = self.instances.get(name)
            if instance is None:
                continue
            cell = self.cells.get(instance.master)
            if drop_physical and (cell is None or cell.kind == "physical"):
                continue
            connections = []
            grouped = {}
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if cell is not None and base in cell.buses:
                    grouped.setdefault(base, {})[pin] = net
                else:
                    connections.append(f".{pin}({reference(net)})")
            for base, members in grouped.items():
                bits = []
                for index in cell.buses[base]:
                    net = members.get(f"{base}[{index}]")
                    bits.append(reference(net) if net else "1'b0")
                connections.append(f".{base}({{{', '.join(bits)}}})")
            instance_name = name if simple.match(name) else f"\\{name} "
            lines.append(f"  {instance.master} {instance_name} ({', '.join(connections)});")
        for name in ports:
            if self.port_decl[name][0] == "input":
                continue
            for bit in self.port_bits[name]:
                net = self.port_net[bit]
                if net != bit:
                    lines.append(f"  assign {bit} = {reference(net)};")
        lines.append("endmodule")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


# simulation model


class Model:
    """Levelized view of a netlist for bit-parallel simulation."""

    def __init__(self, netlist, hold, ignore_ports):
        self.netlist = netlist
        cells = netlist.cells
        self.logic = []
        self.sources = []
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.ties = set()
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None or cell.kind == "physical":
                continue
            if cell.kind in ("logic", "tie"):
                self.logic.append(name)
                if cell.kind == "tie":
                    self.ties.add(name)
            elif cell.kind == "register":
                self.registers[name] = cell
            elif cell.kind == "gate":
                self.gates[name] = cell
            else:
                self.macros[name] = cell
        self.hold = hold
        self.ignore_ports = ignore_ports
        self.levelize()
        self.find_endpoints()

    def levelize(self):
        netlist = self.netlist
        cells = netlist.cells
        waiting = {}
        users = defaultdict(list)
        for name in self.logic:
            instance = netlist.instances[name]
            cell = cells[instance.master]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] in netlist.instances and cells[netlist.instances[driver[0]].master].kind in ("logic", "tie"):
                    count += 1
                    users[net].append(name)
            waiting[name] = count
        ready = [n for n, c in waiting.items() if c == 0]
        order = []
        self.level = {}
        net_level = {}
        while ready:
            name = ready.pop()
            order.append(name)
            instance = netlist.instances[name]
            cell = cells[instance.master]
            level = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None:
                    level = max(level, net_level.get(net, 0) + 1)
            self.level[name] = level
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                net_level[net] = level
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.logic):
            stuck = [n for n, c in waiting.items() if c > 0][:5]
            fail(f"combinational loop through {len(self.logic) - len(order)} cells, such as {stuck}")
        order.sort(key=lambda n: self.level[n])
        self.order = order
        self.net_level = net_level
        # compiled form
        self.program = []
        for name in order:
            instance = netlist.instances[name]
            cell = cells[instance.master]
            inputs = tuple(instance.pins.get(pin) for pin in cell.inputs)
            outputs = tuple((instance.pins.get(pin), cell.compiled[pin]) for pin in cell.outputs)
            self.program.append((name, inputs, outputs))
        self.program_index = {entry[0]: i for i, entry in enumerate(self.program)}
        self.users = defaultdict(list)
        for i, (name, inputs, outputs) in enumerate(self.program):
            for net in set(inputs):
                if net is not None:
                    self.users[net].append(i)

    def find_endpoints(self):
        """Endpoint keys and the nets that each reads."""
        netlist = self.netlist
        self.endpoints = {}
        for name, cell in self.registers.items():
            instance = netlist.instances[name]
            self.endpoints["D " + name] = ("register", name)
            for attribute in cell.async_pins:
                self.endpoints[f"{attribute} {name}"] = ("async", name, attribute)
        for name, cell in self.gates.items():
            self.endpoints["E " + name] = ("gate", name)
        for name, cell in self.macros.items():
            instance = netlist.instances[name]
            for pin in cell.inputs:
                if pin.split("[")[0] in cell.clock_pins:
                    continue
                self.endpoints[f"M {name}/{pin}"] = ("macro", name, pin)
        for port in netlist.port_order:
            if netlist.port_decl[port][0] == "input":
                continue
            if any(fnmatch.fnmatchcase(port, p) for p in self.ignore_ports):
                continue
            for bit in netlist.port_bits[port]:
                self.endpoints["P " + bit] = ("port", bit)
        self.endpoint_nets = {}
        self.net_endpoints = defaultdict(list)
        for key, spec in self.endpoints.items():
            nets = self.endpoint_inputs(spec)
            self.endpoint_nets[key] = nets
            for net in nets:
                if net is not None:
                    self.net_endpoints[net].append(key)

    def endpoint_inputs(self, spec):
        netlist = self.netlist
        if spec[0] == "port":
            return (netlist.port_net[spec[1]],)
        instance = netlist.instances[spec[1]]
        cell = netlist.cells[instance.master]
        if spec[0] in ("register", "async"):
            return tuple(instance.pins.get(pin) for pin in cell.next_inputs)
        if spec[0] == "gate":
            return (instance.pins.get(cell.gate_pins["enable"]),)
        return (instance.pins.get(spec[2]),)

    def endpoint_value(self, key, value_of, mask):
        spec = self.endpoints[key]
        nets = self.endpoint_nets[key]
        if spec[0] in ("port", "gate", "macro"):
            return value_of(nets[0])
        cell = self.netlist.cells[self.netlist.instances[spec[1]].master]
        arguments = []
        for pin, net in zip(cell.next_inputs, nets):
            # scan enable and scan input are held low in functional mode
            if pin in ("SE", "SI") or pin in cell.clock_pins:
                arguments.append(0)
            else:
                arguments.append(value_of(net))
        if spec[0] == "async":
            return cell.async_pins[spec[2]](mask, *arguments)
        value = cell.next_state(mask, *arguments)
        return value if cell.positive else value ^ mask

    def source_values(self, cut, mask):
        """Values of every net that no logic cell drives."""
        netlist = self.netlist
        values = {}
        values["<const0>"] = 0
        values["<const1>"] = mask
        for port in netlist.port_order:
            if netlist.port_decl[port][0] != "input":
                continue
            for bit in netlist.port_bits[port]:
                net = netlist.port_net[bit]
                if bit in self.hold:
                    values[net] = mask if self.hold[bit] else 0
                elif port in self.hold:
                    values[net] = mask if self.hold[port] else 0
                else:
                    values[net] = cut.value("port " + bit)
        for name, cell in self.registers.items():
            instance = netlist.instances[name]
            state = cut.value("register " + name)
            if not cell.positive:
                state ^= mask
            variables = [state, state ^ mask]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = cell.compiled[pin](mask, *variables[:len(cell.state_variables)])
        for name, cell in self.gates.items():
            instance = netlist.instances[name]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = cut.value(f"gate {name}/{pin}")
        for name, cell in self.macros.items():
            instance = netlist.instances[name]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = cut.value(f"macro {name}/{pin}")
        return values

    def simulate(self, cut):
        mask = cut.mask
        values = self.source_values(cut, mask)
        get = values.get
        for name, inputs, outputs in self.program:
            arguments = [get(net, 0) for net in inputs]
            for net, function in outputs:
                if net is not None:
                    values[net] = function(mask, *arguments)
        self.values = values
        self.mask = mask
        self.endpoint_values = {key: self.endpoint_value(key, lambda n: get(n, 0) if n else 0, mask)
                                for key in self.endpoints}
        return values

    def cut_names(self):
        names = set()
        netlist = self.netlist
        for port in netlist.port_order:
            if netlist.port_decl[port][0] == "input":
                for bit in netlist.port_bits[port]:
                    names.add("port " + bit)
        names.update("register " + n for n in self.registers)
        return names


# Share of ones, drawn for each pattern and each word (a port, a register bus or a macro pin bus).
# Uniform patterns alone leave one-hot selects with many bits set, so every read mux reads almost
# always 1, and never give a sparse address word together with asserted valids. Sparse and dense
# words give one-hot selects, equal pointers, full counters and decoded addresses often enough.
DENSITIES = np.array([0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97])


class CutValues:
    """One random word per cut point, shared by every netlist simulated with it."""

    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.generator = np.random.default_rng(seed)
        self.densities = {}
        self.values = {}

    def density(self, key):
        word = key.split("[")[0]
        density = self.densities.get(word)
        if density is None:
            density = self.generator.choice(DENSITIES, self.bits)
            self.densities[word] = density
        return density

    def value(self, key):
        value = self.values.get(key)
        if value is None:
            row = (self.generator.random(self.bits) < self.density(key)).astype(np.uint8)
            value = int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little")
            self.values[key] = value
        return value


def enrich(cut, interesting, bits, seed, share):
    """Patterns that mostly copy an interesting pattern with a few cut points changed."""
    generator = np.random.default_rng(seed)
    result = CutValues(bits, seed)
    count = int(bits * share) if len(interesting) else 0
    positions = generator.choice(np.asarray(interesting), count) if count else np.zeros(0, dtype=np.int64)
    rates = generator.choice(np.array([1 / 256, 1 / 64, 1 / 16, 1 / 4]), count)
    for key in sorted(cut.values):
        original = unpack(cut.values[key], cut.bits)
        row = np.empty(bits, dtype=np.uint8)
        row[:count] = original[positions] ^ (generator.random(count) < rates)
        row[count:] = generator.random(bits - count) < result.density(key)[count:]
        result.values[key] = int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little")
    return result


def extend(cut, sources, seed, copies):
    """Training patterns followed by copies of counterexamples, most with a few cut points changed."""
    generator = np.random.default_rng(seed)
    columns = {}
    for source, positions in sources:
        for key, value in source.values.items():
            row = unpack(value, source.bits)[positions]
            columns.setdefault(key, []).append(row)
    count = sum(len(p) for _, p in sources)
    extra = -(-count * copies // 64) * 64
    result = CutValues(cut.bits + extra, seed)
    picks = generator.integers(0, count, extra)
    picks[:count] = np.arange(count)
    rates = generator.choice(np.array([1 / 256, 1 / 64, 1 / 16]), extra)
    rates[:count] = 0
    for key, value in cut.values.items():
        row = np.empty(result.bits, dtype=np.uint8)
        row[:cut.bits] = unpack(value, cut.bits)
        parts = columns.get(key)
        if parts is None:
            row[cut.bits:] = generator.integers(0, 2, extra, dtype=np.uint8)
        else:
            base = np.concatenate(parts)
            row[cut.bits:] = base[picks] ^ (generator.random(extra) < rates)
        result.values[key] = int.from_bytes(np.packbits(row, bitorder="little").tobytes(), "little")
    return result


def differing_patterns(first, second, bits):
    """Pattern positions where any endpoint of two models differs."""
    difference = 0
    for key, value in first.endpoint_values.items():
        other = second.endpoint_values.get(key)
        if other is not None:
            difference |= value ^ other
    return np.nonzero(unpack(difference, bits))[0]


def unpack(value, bits):
    return np.unpackbits(np.frombuffer(value.to_bytes(bits // 8, "little"), dtype=np.uint8), bitorder="little")


def popcount(value):
    return value.bit_count()


# the patch engine


class Engine:
    def __init__(self, arguments, cells, routed, new, old):
        self.arguments = arguments
        self.cells = cells
        self.original = routed
        self.routed = routed.copy()
        self.new = new
        self.old = old
        self.bits = arguments.bits
        self.prefix = arguments.prefix
        self.counter = 0
        self.hold = dict(arguments.hold)
        self.points = []
        self.new_registers = []
        self.keep = set(arguments.keep)
        self.inverter = arguments.inverter
        if self.inverter not in cells or cells[self.inverter].kind != "logic":
            fail(f"inverter master {self.inverter} is not a logic cell")

    def taken(self, name):
        original = self.original
        return name in original.instances or name in original.driver or name in original.loads

    def fresh_name(self):
        self.counter += 1
        while self.taken(f"{self.prefix}{self.counter}"):
            self.counter += 1
        return f"{self.prefix}{self.counter}"

    # classification

    def classify_routed(self):
        netlist = self.original
        cells = self.cells
        self.spares = {}
        self.clock_nets = set()
        self.clock_cells = set()
        self.port_buffers = set()
        self.spare_nets = set()
        for name, instance in netlist.instances.items():
            if name.startswith("SPARE_"):
                self.spares[name] = instance
                self.spare_nets.update(instance.pins.values())
        # clock network: back from every clock pin through logic cells and clock gates
        stack = []
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin in cell.clock_pins:
                for bus_pin in ([pin] if pin not in cell.buses else [f"{pin}[{i}]" for i in cell.buses[pin]]):
                    net = instance.pins.get(bus_pin)
                    if net is not None:
                        stack.append(net)
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0].startswith("$"):
                continue
            instance = netlist.instances[driver[0]]
            cell = cells[instance.master]
            if cell.kind in ("logic", "gate"):
                self.clock_cells.add(driver[0])
                for pin in cell.inputs:
                    if cell.kind == "gate" and pin != cell.gate_pins.get("out") and pin not in cell.clock_pins:
                        continue
                    if pin in instance.pins:
                        stack.append(instance.pins[pin])
        # port buffers
        input_nets = {netlist.port_net[b] for p in netlist.port_order if netlist.port_decl[p][0] == "input"
                      for b in netlist.port_bits[p]}
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None or cell.kind != "logic" or len(cell.inputs) != 1:
                continue
            nets_in = [instance.pins.get(p) for p in cell.inputs]
            nets_out = [instance.pins.get(p) for p in cell.outputs]
            if any(n in input_nets for n in nets_in) or any(n in netlist.output_ports for n in nets_out):
                self.port_buffers.add(name)

    def protected(self, name):
        if name in self.keep or name in self.spares or name in self.clock_cells or name in self.port_buffers:
            return True
        if any(fnmatch.fnmatchcase(name, p) for p in self.keep):
            return True
        instance = self.routed.instances[name]
        cell = self.cells.get(instance.master)
        if cell is None or cell.kind != "logic":
            return True
        return False

    def unit_of(self, name):
        return name.split(".")[0] if "." in name else ""

    def nearby_unit(self, name):
        """Unit prefix most common among routed cells near a new cell, because synthesis leaves much
        of the logic between units without a prefix."""
        routed = self.routed
        votes = defaultdict(int)
        seen = {name}
        frontier = [name]
        for _ in range(6):
            following = []
            for current in frontier:
                for net in routed.instances[current].pins.values():
                    neighbours = [n for n, _ in routed.loads.get(net, ())]
                    driver = routed.driver.get(net)
                    if driver and not driver[0].startswith("$"):
                        neighbours.append(driver[0])
                    for other in neighbours:
                        if other in seen or other.startswith("SPARE_"):
                            continue
                        seen.add(other)
                        following.append(other)
                        if other in self.original.instances and self.unit_of(other):
                            votes[self.unit_of(other)] += 1
            if sum(votes.values()) >= 5:
                break
            frontier = following[:2000]
        return max(votes, key=votes.get) if votes else ""

    # signatures

    def simulate_all(self, seed, counterexamples=()):
        fresh = CutValues(self.bits, seed)
        self.new_model = Model(self.new, self.hold, self.arguments.ignore_port)
        self.new_model.simulate(fresh)
        self.routed_model = Model(self.routed, self.hold, self.arguments.ignore_port)
        self.routed_model.simulate(fresh)
        interesting = differing_patterns(self.new_model, self.routed_model, self.bits)
        log(f"endpoints differ in {len(interesting)} of {self.bits} random patterns")
        cut = enrich(fresh, interesting, self.bits, seed + 1, self.arguments.enrich)
        if counterexamples:
            cut = extend(cut, counterexamples, seed + 2, self.arguments.copies)
            log(f"training patterns extended by {cut.bits - self.bits} from "
                f"{sum(len(p) for _, p in counterexamples)} counterexamples")
            self.bits = cut.bits
        self.cut = cut
        self.mask = cut.mask
        self.new_values = self.new_model.simulate(cut)
        self.routed_values = self.routed_model.simulate(cut)
        if self.old is not None:
            self.old_model = Model(self.old, self.hold, self.arguments.ignore_port)
            self.old_values = self.old_model.simulate(cut)

    def refresh_routed(self):
        self.routed_model = Model(self.routed, self.hold, self.arguments.ignore_port)
        self.routed_values = self.routed_model.simulate(self.cut)

    def compare_endpoints(self):
        new_ends = self.new_model.endpoint_values
        routed_ends = self.routed_model.endpoint_values
        missing = [k for k in new_ends if k not in routed_ends]
        extra = [k for k in routed_ends if k not in new_ends]
        wrong = {k: new_ends[k] ^ routed_ends[k] for k in new_ends if k in routed_ends and new_ends[k] != routed_ends[k]}
        return wrong, missing, extra

    def rare(self, value):
        count = popcount(value)
        return count < self.arguments.rare or self.bits - count < self.arguments.rare

    def build_routed_table(self):
        """Nets of the routed netlist by signature, roots of buffer trees first."""
        netlist = self.routed
        values = self.routed_values
        table = {}

        for net, value in values.items():
            if net.startswith("<const") or net in self.clock_nets or net in self.spare_nets:
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "$port":
                if driver[1] in self.hold or driver[1].split("[")[0] in self.hold:
                    continue
                # A buffered input port is reached through its buffer, never beside it.
                loads = netlist.loads.get(net, ())
                if loads and all(len(self.cells[netlist.instances[name].master].inputs) == 1
                                 and self.cells[netlist.instances[name].master].kind == "logic"
                                 for name, _ in loads):
                    continue
            elif driver[0] in self.routed_model.ties:
                if driver[0].startswith("SPARE_"):
                    continue
            elif self.rare(value):
                continue
            elif driver[0] in netlist.instances and self.cells[netlist.instances[driver[0]].master].kind == "gate":
                continue
            table.setdefault(value, []).append(net)
        for value, nets in table.items():
            if len(nets) > 1:
                nets.sort(key=lambda n: (self.buffer_depth(n), n))
        self.routed_table = table

    def buffer_depth(self, net):
        """Buffers and inverters between a net and the root of its tree."""
        netlist = self.routed
        result = 0
        while result < 64:
            driver = netlist.driver.get(net)
            if driver is None or driver[0].startswith("$"):
                break
            instance = netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind != "logic" or len(cell.inputs) != 1:
                break
            net = instance.pins.get(cell.inputs[0])
            if net is None:
                break
            result += 1
        return result

    def lookup(self, value, forbidden, cut_only=False):
        for net in self.routed_table.get(value, ()):
            if net not in forbidden and (not cut_only or self.routed_cut_point(net)):
                return net
        return None

    def routed_cut_point(self, net):
        """True for a net that buffers and inverters lead back to a register, port, macro or tie."""
        netlist = self.routed
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or driver[0].startswith("$") or driver[0] in self.routed_model.ties:
                return True
            cell = self.cells[netlist.instances[driver[0]].master]
            if cell.kind != "logic":
                return True
            if len(cell.inputs) != 1:
                return False
            net = netlist.instances[driver[0]].pins.get(cell.inputs[0])
            if net is None:
                return False
        return False

    # copying new logic

    def plan(self, target_net, inverted, forbidden, exact=False):
        """Cells that rebuild a net of the new netlist from routed nets; returns (cells, net).

        With exact set, only registers, ports, macros and ties are taken from the routed netlist
        by signature, and every gate between them is copied, since a gate that agrees on every
        pattern may still differ on a rare one (an address decode, say)."""
        new = self.new
        mask = self.mask
        values = self.new_values
        cells = self.cells
        planned = []
        memo = {}
        counter = [0]

        def temporary():
            counter[0] += 1
            return f"$t{counter[0]}"

        def build(net, invert):
            key = (net, invert)
            if key in memo:
                return memo[key]
            value = values[net] ^ (mask if invert else 0)
            driver = new.driver.get(net)
            tie_driven = driver is not None and driver[0] in self.new_model.ties
            cut_point = driver is None or driver[0].startswith("$") or tie_driven or \
                cells[new.instances[driver[0]].master].kind != "logic"
            if exact and not cut_point:
                pass
            elif tie_driven or not self.rare(value) or driver is None or driver[0] == "$port":
                found = self.lookup(value, forbidden, exact)
                if found is not None:
                    memo[key] = found
                    return found
                if not self.rare(value) or tie_driven:
                    found = self.lookup(value ^ mask, forbidden, exact)
                    if found is not None:
                        output = temporary()
                        planned.append((self.inverter, {"A": found, "Y": output}, net))
                        memo[key] = output
                        return output
            if driver is None:
                raise PlanError(f"net {net} of the new netlist has no driver")
            if driver[0] == "$port":
                raise PlanError(f"port {driver[1]} of the new netlist is not in the routed netlist")
            if driver[0] == "$const":
                raise PlanError(f"constant {net} of the new netlist has no tie in the routed netlist")
            instance = new.instances[driver[0]]
            cell = cells[instance.master]
            if cell.kind not in ("logic", "tie"):
                raise PlanError(f"{cell.kind} output {net} ({driver[0]}) of the new netlist has no routed match")
            # buffers and inverters pass through
            if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                table = cell.signature_key[1][0][1]
                source = instance.pins.get(cell.inputs[0])
                if source is not None and table in (0b10, 0b01):
                    result = build(source, invert ^ (table == 0b01))
                    memo[key] = result
                    return result
            if invert:
                inner = build(net, False)
                output = temporary()
                planned.append((self.inverter, {"A": inner, "Y": output}, net))
                memo[key] = output
                return output
            pins = {}
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                if source is None:
                    raise PlanError(f"{driver[0]}/{pin} of the new netlist is open")
                pins[pin] = build(source, False)
            result = None
            for pin in cell.outputs:
                output_net = instance.pins.get(pin)
                if output_net is None:
                    continue
                output = temporary()
                pins[pin] = output
                memo[(output_net, False)] = output
                if output_net == net:
                    result = output
            planned.append((instance.master, pins, driver[0]))
            return result

        top = build(target_net, inverted)
        return planned, top

    # rectification

    def run(self, counterexamples=()):
        arguments = self.arguments
        self.displaced = []
        self.classify_routed()
        log(f"routed: {len(self.routed.instances)} instances, {len(self.spares)} spares, "
            f"{len(self.clock_cells)} clock-tree cells, {len(self.port_buffers)} port buffers")
        self.simulate_all(arguments.seed, counterexamples)
        log(f"simulated {self.bits} patterns: new {len(self.new_model.program)} logic cells, "
            f"routed {len(self.routed_model.program)}")
        wrong, missing, extra = self.compare_endpoints()
        self.initial_wrong = dict(wrong)
        missing_registers = [k[2:] for k in missing if k.startswith("D ")]
        other_missing = [k for k in missing if not k.startswith("D ")]
        if other_missing:
            fail(f"endpoints of the new netlist missing from the routed one: {other_missing[:10]}")
        self.extra_endpoints = extra
        log(f"changed endpoints: {len(wrong)}, new registers: {len(missing_registers)}, "
            f"routed-only endpoints: {len(extra)}")
        for key in sorted(wrong)[:40]:
            log(f"  changed {key} ({popcount(wrong[key])} of {self.bits} patterns)")
        self.add_registers(missing_registers)
        self.rectify()
        self.sweep()
        self.assign_spares()

    def add_registers(self, names):
        new = self.new
        created = []
        for name in sorted(names):
            instance = new.instances[name]
            cell = self.cells[instance.master]
            pins = {}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                routed_net = self.fresh_name()
                pins[pin] = routed_net
            clock_pin = next(iter(cell.clock_pins))
            source = self.clock_source(instance.pins.get(clock_pin))
            self.routed.add_instance(name, instance.master, pins)
            self.new_registers.append({"name": name, "master": instance.master, "clock": source})
            created.append(name)
            log(f"new register {name} ({instance.master}) on clock {source}")
        if not created:
            return
        self.refresh_routed()
        self.build_routed_table()
        # data inputs, once every new register output exists
        for name in created:
            instance = new.instances[name]
            cell = self.cells[instance.master]
            for pin in cell.inputs:
                if pin in cell.clock_pins:
                    continue
                net = instance.pins.get(pin)
                if net is None:
                    continue
                try:
                    planned, top = self.plan(net, False, frozenset(), self.arguments.exact_cones)
                except PlanError as error:
                    fail(f"cannot build {name}/{pin}: {error}")
                output = self.commit(planned, top)
                self.routed.connect(name, pin, output)
        self.refresh_routed()

    def clock_source(self, net):
        new = self.new
        seen = 0
        while net is not None and seen < 100:
            seen += 1
            driver = new.driver.get(net)
            if driver is None:
                return f"undriven {net}"
            if driver[0] == "$port":
                return driver[1]
            instance = new.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind == "gate":
                return driver[0]
            if cell.kind == "logic" and len(cell.inputs) == 1:
                net = instance.pins.get(cell.inputs[0])
                continue
            return f"{driver[0]}/{driver[1]}"
        return "unknown"

    def commit(self, planned, top):
        """Adds planned cells to the routed netlist; returns the net that carries the result."""
        rename = {}
        self.pending_cells = []
        for master, pins, _ in planned:
            for pin, net in pins.items():
                if net.startswith("$") and net not in rename and pin in self.cells[master].outputs:
                    rename[net] = self.fresh_name()
        for master, pins, _ in planned:
            name = self.fresh_name()
            if self.arguments.new_cell_vt:
                twin = re.sub(r"_ASAP7_75t_S?[LR]$", "_ASAP7_75t_" + self.arguments.new_cell_vt, master)
                if twin in self.cells and self.cells[twin].kind == "logic":
                    master = twin
            connected = {pin: rename.get(net, net) for pin, net in pins.items()}
            self.routed.add_instance(name, master, connected)
            self.pending_cells.append(name)
        return rename.get(top, top)

    def assign(self, routed_net, new_net):
        """A point whose new function is named, where sampling alone can't tell near misses apart."""
        if routed_net not in self.routed.driver:
            fail(f"--assign: no routed net {routed_net}")
        if new_net not in self.new_values:
            fail(f"--assign: no new net {new_net}")
        self.build_routed_table()
        wrong = self.compare_endpoints()[0]
        before = sum(popcount(v) for v in wrong.values())
        try:
            planned, top = self.plan(new_net, False, self.fanout_nets(routed_net), self.arguments.exact_cones)
        except PlanError as error:
            fail(f"--assign {routed_net}={new_net}: {error}")
        self.apply({"net": routed_net, "function": new_net, "inverted": False, "planned": planned,
                    "top": top, "cost": len(planned), "before": before, "left": 0, "violations": 0,
                    "care": 0, "gate": None})
        self.refresh_routed()
        left = sum(popcount(v) for v in self.compare_endpoints()[0].values())
        log(f"  assigned {routed_net} <- {new_net}: {before} -> {left} endpoint-patterns, {len(planned)} cells")

    def rectify(self):
        arguments = self.arguments
        for item in arguments.assign:
            routed_net, _, new_net = item.partition("=")
            self.assign(routed_net, new_net)
        for step in range(arguments.max_points):
            wrong, missing, extra = self.compare_endpoints()
            if missing:
                fail(f"endpoints still missing: {missing[:5]}")
            total = sum(popcount(v) for v in wrong.values())
            if not wrong:
                log(f"every endpoint matches after {len(self.points)} rectification points")
                return
            log(f"step {step + 1}: {len(wrong)} endpoints wrong, {total} endpoint-patterns")
            choice = self.choose(wrong)
            if choice is None:
                fail(f"no rectification found for {sorted(wrong)[:10]}")
            self.apply(choice)
            self.refresh_routed()
        fail(f"still wrong after {arguments.max_points} rectification points")

    def candidates_new(self, wrong):
        """Nets of the new netlist in the fan-in of the changed endpoints."""
        model = self.new_model
        new = self.new
        nets = set()
        stack = []
        for key in wrong:
            if key in model.endpoint_nets:
                stack.extend(n for n in model.endpoint_nets[key] if n)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0].startswith("$"):
                continue
            instance = new.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind != "logic":
                continue
            stack.extend(n for n in (instance.pins.get(p) for p in cell.inputs) if n)
        return sorted(n for n in nets if n in self.new_values and not n.startswith("<const"))

    def candidates_routed(self, wrong):
        """Nets of the routed netlist in the fan-in of wrong endpoints, nearest first."""
        model = self.routed_model
        routed = self.routed
        distance = {}
        frontier = []
        for key in wrong:
            for net in model.endpoint_nets.get(key, ()):
                if net and net not in distance:
                    distance[net] = 0
                    frontier.append(net)
        order = []
        while frontier:
            following = []
            for net in frontier:
                order.append(net)
                driver = routed.driver.get(net)
                if driver is None or driver[0].startswith("$"):
                    continue
                instance = routed.instances[driver[0]]
                cell = self.cells[instance.master]
                if cell.kind != "logic":
                    continue
                for pin in cell.inputs:
                    source = instance.pins.get(pin)
                    if source and source not in distance:
                        distance[source] = distance[net] + 1
                        following.append(source)
            frontier = following
        result = []
        for net in order:
            driver = routed.driver.get(net)
            if driver is None or driver[0].startswith("$") or net in self.clock_nets:
                continue
            cell = self.cells[routed.instances[driver[0]].master]
            if cell.kind != "logic":
                continue
            result.append(net)
        return result

    def flip(self, net):
        """Values of the nets that change when one routed net is inverted."""
        model = self.routed_model
        values = self.routed_values
        mask = self.mask
        changed = {net: values[net] ^ mask}
        heap = []
        queued = set()
        for index in model.users.get(net, ()):
            heapq.heappush(heap, index)
            queued.add(index)
        program = model.program
        evaluated = 0
        limit = self.arguments.flip_limit
        while heap:
            index = heapq.heappop(heap)
            evaluated += 1
            if evaluated > limit:
                return None
            name, inputs, outputs = program[index]
            arguments = [changed[n] if n in changed else values.get(n, 0) for n in inputs]
            for output, function in outputs:
                if output is None:
                    continue
                result = function(mask, *arguments)
                if result != values.get(output, 0):
                    changed[output] = result
                    for user in model.users.get(output, ()):
                        if user not in queued:
                            queued.add(user)
                            heapq.heappush(heap, user)
                elif output in changed:
                    del changed[output]
        return changed

    def choose(self, wrong):
        arguments = self.arguments
        bits = self.bits
        mask = self.mask
        model = self.routed_model
        new_ends = self.new_model.endpoint_values
        self.build_routed_table()

        # candidate functions from the new netlist
        candidates = self.candidates_new(wrong)
        matrix = np.stack([unpack(self.new_values[n], bits) for n in candidates]) if candidates else None
        log(f"  {len(candidates)} candidate nets in the new netlist")

        options = []
        routed_nets = self.candidates_routed(wrong)
        if self.arguments.point:
            routed_nets = [net for net in routed_nets if net in self.arguments.point]
        if self.arguments.no_constant_points:
            routed_nets = [net for net in routed_nets if self.routed_values[net] not in (0, mask)]
        log(f"  {len(routed_nets)} routed nets in the fan-in of wrong endpoints")
        examined = 0
        started = time.time()
        for net in routed_nets[:arguments.max_candidates]:
            changed = self.flip(net)
            if changed is None:
                continue
            examined += 1
            keys = set()
            for changed_net in changed:
                keys.update(model.net_endpoints.get(changed_net, ()))
            if not keys or not any(k in wrong for k in keys):
                continue
            get = self.routed_values.get
            keep = np.zeros(bits, dtype=np.int32)
            flipped = np.zeros(bits, dtype=np.int32)
            for key in keys:
                if key not in new_ends:
                    continue
                target = new_ends[key]
                before = model.endpoint_values[key] ^ target
                after = model.endpoint_value(key, lambda n: changed[n] if n in changed else get(n, 0) if n else 0,
                                             mask) ^ target
                if before:
                    keep += unpack(before, bits)
                if after:
                    flipped += unpack(after, bits)
            difference = keep - flipped
            bound = int(np.maximum(difference, 0).sum())
            if bound <= 0:
                continue
            options.append((bound, net, keep, flipped))
        log(f"  flipped {examined} nets in {time.time() - started:.1f}s, {len(options)} can help")
        options.sort(key=lambda o: -o[0])
        best = None
        for bound, net, keep, flipped in options[:arguments.top_points]:
            difference = keep - flipped
            columns = np.nonzero(difference)[0]
            current = unpack(self.routed_values[net], bits)[columns]
            keep_total = int(keep.sum())
            flip_total = int(flipped.sum())
            forbidden = None
            # patterns where exactly one value of the net leaves its whole fan-out right
            need_keep = (keep == 0) & (flipped > 0)
            need_flip = (flipped == 0) & (keep > 0)
            care = int(need_keep.sum() + need_flip.sum())
            scored = {}
            if matrix is not None:
                agree = (matrix[:, columns] == current).astype(np.int32) @ difference[columns]
                decided = np.nonzero(need_keep | need_flip)[0]
                current_decided = unpack(self.routed_values[net], bits)[decided]
                same = matrix[:, decided] == current_decided
                violations_direct = (~same & need_keep[decided]).sum(axis=1) + (same & need_flip[decided]).sum(axis=1)
                # errors left with the candidate, or with its complement
                for left, violations, inverted in ((flip_total + agree, violations_direct, False),
                                                   (keep_total - agree, care - violations_direct, True)):
                    rows = set(np.argsort(left, kind="stable")[:arguments.top_functions].tolist())
                    rows |= set(np.lexsort((left, violations))[:arguments.top_functions].tolist())
                    for row in rows:
                        scored[(candidates[row], inverted)] = (int(left[row]), int(violations[row]))
            # A gate at the point keeps the old logic and its timing: the point becomes its old value
            # AND (or OR) a new term, which fits where the new function only narrows (or widens) the old.
            gated = {}
            if matrix is not None and self.arguments.gate_in != "off":
                current_all = unpack(self.routed_values[net], bits).astype(bool)
                rows = matrix.astype(bool)
                difference_all = keep - flipped
                for gate, term_inverted in (("and", False), ("and", True), ("or", False), ("or", True)):
                    term = ~rows if term_inverted else rows
                    flips = (current_all & ~term) if gate == "and" else (~current_all & term)
                    violations = (need_flip & ~flips).sum(axis=1) + (need_keep & flips).sum(axis=1)
                    left = flip_total + (np.where(flips, 0, difference_all)).sum(axis=1)
                    for row in np.nonzero(violations == 0)[0][np.argsort(left[violations == 0], kind="stable")][:arguments.top_functions]:
                        gated[(candidates[row], term_inverted, gate)] = (int(left[row]), 0)
            options_here = [((f, i, None), v) for (f, i), v in scored.items()] + \
                [((f, i, g), v) for (f, i, g), v in gated.items()]
            for (function, inverted, gate), (left, violations) in sorted(options_here, key=lambda item: item[1]):
                reduction = keep_total - left
                if reduction <= 0:
                    continue
                if forbidden is None:
                    forbidden = self.fanout_nets(net)
                try:
                    planned, top = self.plan(function, inverted, forbidden)
                except PlanError:
                    continue
                if gate is not None:
                    output = "$gate"
                    master = self.gate_master(gate, net)
                    planned = planned + [(master, {"A": net, "B": top, "Y": output}, None)]
                    top = output
                if top == net:
                    continue
                cost = len(planned)
                score = reduction / (cost + 1)
                if arguments.verbose:
                    log(f"    option {net} (bound {bound}) <- {'!' if inverted else ''}{function}: "
                        f"{keep_total} -> {left}, {cost} cells, {violations} of {care} care patterns violated")
                # A candidate that disagrees where the net alone decides is a near miss that only fits
                # these patterns, so consistent candidates go first, then the most errors per cell.
                rank = (violations, 0 if gate is not None and self.arguments.gate_in == "first" else 1,
                        -score, cost, self.buffer_depth(net))
                if best is None or rank < best["rank"]:
                    best = {"net": net, "function": function, "inverted": inverted, "planned": planned,
                            "top": top, "cost": cost, "reduction": reduction, "left": left,
                            "score": score, "before": keep_total, "rank": rank, "violations": violations,
                            "care": care, "gate": gate}
        if best is not None:
            log(f"  chose {best['net']} <- {(best['gate'] + ' of the point and ') if best['gate'] else ''}"
                f"{'!' if best['inverted'] else ''}{best['function']}: "
                f"{best['before']} -> {best['left']} endpoint-patterns, {best['cost']} cells, "
                f"{best['violations']} of {best['care']} care patterns violated")
        return best

    def gate_master(self, gate, net):
        """The gate that takes over a point's loads, as strong as its load count asks."""
        master = self.arguments.and_gate if gate == "and" else self.arguments.or_gate
        if not self.arguments.size_gates:
            return master
        loads = len(self.routed.loads.get(net, ()))
        size = 2 if loads <= 6 else 4 if loads <= 20 else 6
        sized = re.sub(r"x\d+(_ASAP7)", rf"x{size}\1", master)
        return sized if sized in self.cells else master

    def fanout_nets(self, net):
        routed = self.routed
        seen = {net}
        stack = [net]
        cells = self.cells
        while stack:
            current = stack.pop()
            for name, pin in routed.loads.get(current, ()):
                cell = cells[routed.instances[name].master]
                if cell.kind != "logic":
                    continue
                for output in cell.outputs:
                    following = routed.instances[name].pins.get(output)
                    if following and following not in seen:
                        seen.add(following)
                        stack.append(following)
        return seen

    def apply(self, choice):
        net = choice["net"]
        routed = self.routed
        choice["signature"] = self.routed_values[net]
        top = self.commit(choice["planned"], choice["top"])
        old_driver = routed.driver.get(net)
        if choice.get("gate"):
            # the old driver stays on the point, and its loads move to the gate
            pending = set(self.pending_cells)
            for name, load_pin in list(routed.loads.get(net, ())):
                if name not in pending:
                    routed.connect(name, load_pin, top)
            how = ("gated by", top, choice["gate"])
        elif top.startswith(self.prefix) and routed.driver.get(top, ("",))[0] in self.pending_cells:
            # the last planned cell drives the point itself
            cell_name, pin = routed.driver[top]
            routed.connect(cell_name, pin, None)
            routed.connect(cell_name, pin, net)
            for name, load_pin in list(routed.loads.get(top, ())):
                routed.connect(name, load_pin, net)
            how = ("driven by", cell_name, pin)
        elif routed.output_ports.get(net):
            # An output port keeps its net, so a buffer from the reused net drives it.
            name = self.fresh_name()
            routed.add_instance(name, self.arguments.buffer, {"A": top})
            routed.connect(name, "Y", net)
            self.pending_cells.append(name)
            how = ("driven by", name, "Y")
        else:
            pending = set(self.pending_cells)
            for name, load_pin in list(routed.loads.get(net, ())):
                if name not in pending:
                    routed.connect(name, load_pin, top)
            how = ("loads moved to", top, None)
        if not choice.get("gate"):
            self.displaced.append(old_driver)
        old_match = new_in_old = None
        if self.old is not None:
            if not hasattr(self, "old_table"):
                self.old_table = {}
                for old_net, value in self.old_values.items():
                    self.old_table.setdefault(value, old_net)
            before = choice["signature"]
            old_match = self.old_table.get(before) or (("!" + self.old_table[before ^ self.mask])
                                                       if before ^ self.mask in self.old_table else None)
            value = self.new_values[choice["function"]] ^ (self.mask if choice["inverted"] else 0)
            new_in_old = self.old_table.get(value) or self.old_table.get(value ^ self.mask)
        self.points.append({
            "old": old_match,
            "new_in_old": new_in_old,
            "net": net,
            "function": ("!" if choice["inverted"] else "") + choice["function"],
            "cells": choice["cost"],
            "before": choice["before"],
            "left": choice["left"],
            "violations": choice["violations"],
            "care": choice["care"],
            "how": how,
            "gate": choice.get("gate"),
        })

    # dead logic

    def sweep(self):
        routed = self.routed
        cells = self.cells
        removed = []
        work = []
        for driver in self.displaced:
            if driver and not driver[0].startswith("$"):
                work.append(driver[0])
        for name in list(routed.instances):
            if name not in self.original.instances:
                work.append(name)
        seen_count = 0
        while work:
            name = work.pop()
            seen_count += 1
            if name not in routed.instances:
                continue
            instance = routed.instances[name]
            cell = cells.get(instance.master)
            if cell is None or cell.kind not in ("logic", "tie"):
                continue
            is_new = name not in self.original.instances
            if not is_new and self.protected(name):
                continue
            alive = False
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None and (routed.loads.get(net) or routed.output_ports.get(net)):
                    alive = True
            if alive:
                continue
            inputs = [instance.pins.get(p) for p in cell.inputs]
            routed.remove_instance(name)
            if not is_new:
                removed.append(name)
            for net in inputs:
                if net is None or routed.loads.get(net):
                    continue
                driver = routed.driver.get(net)
                if driver and not driver[0].startswith("$"):
                    work.append(driver[0])
        self.removed = removed
        log(f"swept {len(removed)} dead routed cells")

    # spares

    def assign_spares(self):
        routed = self.routed
        cells = self.cells
        free = defaultdict(list)
        for name in sorted(self.spares, key=natural_key):
            cell = cells.get(self.spares[name].master)
            if cell is None or cell.kind != "logic":
                continue
            match = re.match(r"SPARE_(.+)_\d+$", name)
            unit = match.group(1) if match else ""
            free[(unit, cell.signature_key)].append(name)
            free[("*", cell.signature_key)].append(name)
        self.spare_use = {}
        used = set()
        if self.arguments.no_spares:
            log("spares left alone (--no-spares)")
            return
        added = [n for n in routed.instance_order if n in routed.instances and n not in self.original.instances
                 and cells[routed.instances[n].master].kind == "logic"]
        for name in added:
            cell = cells[routed.instances[name].master]
            unit = self.nearby_unit(name)
            pools = [(unit, cell.signature_key)]
            if self.arguments.any_spare_unit:
                pools.append(("*", cell.signature_key))
            for pool in pools:
                choice = next((s for s in free.get(pool, ()) if s not in used), None)
                if choice is not None:
                    used.add(choice)
                    self.spare_use[name] = choice
                    break
        log(f"{len(self.spare_use)} of {len(added)} added cells map onto spares")

    # output

    def edits(self):
        """Edits that take the original routed netlist to the patched one, in applicable order."""
        original = self.original
        routed = self.routed
        cells = self.cells
        spare_of = self.spare_use
        lines = []

        def name_of(instance_name):
            return spare_of.get(instance_name, instance_name)

        added = [n for n in routed.instance_order if n in routed.instances and n not in original.instances]
        new_nets = []
        seen = set()
        for name in added:
            for pin, net in routed.instances[name].pins.items():
                if net not in original.driver and net not in original.loads and net not in seen and \
                        not net.startswith("<const"):
                    seen.add(net)
                    new_nets.append(net)
        for net in new_nets:
            lines.append(("eco_new_net", net))
        drives = []
        for name in added:
            instance = routed.instances[name]
            cell = cells[instance.master]
            pins = {}
            for pin, net in instance.pins.items():
                if pin in cell.outputs and net in original.driver:
                    drives.append((net, name_of(name), pin))
                else:
                    pins[pin] = net
            if cell.kind == "register":
                record = next(r for r in self.new_registers if r["name"] == name)
                lines.append(("eco_add_register", name, instance.master, record["clock"], pins))
            elif name in spare_of:
                spare = spare_of[name]
                spare_pins = dict(pins)
                for pin in cells[self.spares[spare].master].outputs:
                    spare_pins.setdefault(pin, None)
                lines.append(("eco_use_spare", spare, {p: n for p, n in spare_pins.items() if n is not None}))
            else:
                lines.append(("eco_add_cell", name, instance.master, pins))
        for net, name, pin in drives:
            lines.append(("eco_drive", net, name, pin))
        for name, instance in original.instances.items():
            if name not in routed.instances:
                continue
            cell = cells.get(instance.master)
            if cell is None:
                continue
            now = routed.instances[name].pins
            for pin in cell.inputs:
                if instance.pins.get(pin) != now.get(pin) and now.get(pin) is not None:
                    lines.append(("eco_connect", name, pin, now[pin]))
        for name in sorted(self.removed, key=natural_key):
            lines.append(("eco_remove_cell", name))
        return self.renumber(lines)

    def renumber(self, lines):
        """New cells and nets numbered in the order in which the edits name them."""
        mapping = {}
        counter = [0]

        def rename(name):
            if name is None or not name.startswith(self.prefix) or self.taken(name):
                return name
            if name not in mapping:
                counter[0] += 1
                while self.taken(f"{self.prefix}{counter[0]}"):
                    counter[0] += 1
                mapping[name] = f"{self.prefix}{counter[0]}"
            return mapping[name]

        result = []
        for line in lines:
            command = line[0]
            if command == "eco_new_net":
                result.append((command, rename(line[1])))
            elif command == "eco_add_cell":
                result.append((command, rename(line[1]), line[2], {p: rename(n) for p, n in line[3].items()}))
            elif command == "eco_use_spare":
                result.append((command, line[1], {p: rename(n) for p, n in line[2].items()}))
            elif command == "eco_add_register":
                result.append((command, line[1], line[2], line[3], {p: rename(n) for p, n in line[4].items()}))
            elif command == "eco_drive":
                result.append((command, line[1], rename(line[2]), line[3]))
            elif command == "eco_connect":
                result.append((command, line[1], line[2], rename(line[3])))
            else:
                result.append(line)
        self.renamed = mapping
        return result


class PlanError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Tcl edits

def tcl_word(text):
    return "{" + text + "}"


def tcl_pins(pins):
    return "{" + " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items()) + "}"


def format_edit(edit):
    command = edit[0]
    if command == "eco_new_net":
        return f"eco_new_net {tcl_word(edit[1])}"
    if command == "eco_add_cell":
        return f"eco_add_cell {tcl_word(edit[1])} {edit[2]} {tcl_pins(edit[3])}"
    if command == "eco_use_spare":
        return f"eco_use_spare {tcl_word(edit[1])} {tcl_pins(edit[2])}"
    if command == "eco_add_register":
        return f"eco_add_register {tcl_word(edit[1])} {edit[2]} {tcl_word(edit[3])} {tcl_pins(edit[4])}"
    if command == "eco_drive":
        return f"eco_drive {tcl_word(edit[1])} {tcl_word(edit[2])} {edit[3]}"
    if command == "eco_connect":
        return f"eco_connect {tcl_word(edit[1])} {edit[2]} {tcl_word(edit[3])}"
    if command == "eco_remove_cell":
        return f"eco_remove_cell {tcl_word(edit[1])}"
    raise ValueError(command)


def tcl_split(text):
    """Words of one command line, with braces one or two levels deep."""
    words = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 0
            start = position
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
                if position >= len(text):
                    raise ValueError(f"unbalanced braces in {text!r}")
            words.append(text[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_edits(path):
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = tcl_split(line)
            command = words[0]
            try:
                if command == "eco_new_net":
                    edits.append((command, words[1]))
                elif command == "eco_add_cell":
                    edits.append((command, words[1], words[2], pin_list(words[3])))
                elif command == "eco_use_spare":
                    edits.append((command, words[1], pin_list(words[2])))
                elif command == "eco_add_register":
                    edits.append((command, words[1], words[2], words[3], pin_list(words[4])))
                elif command == "eco_drive":
                    edits.append((command, words[1], words[2], words[3]))
                elif command == "eco_connect":
                    edits.append((command, words[1], words[2], words[3]))
                elif command == "eco_remove_cell":
                    edits.append((command, words[1]))
                else:
                    raise ValueError(f"unknown command {command}")
                if len(words) != {"eco_new_net": 2, "eco_add_cell": 4, "eco_use_spare": 3, "eco_add_register": 5,
                                  "eco_drive": 4, "eco_connect": 4, "eco_remove_cell": 2}[command]:
                    raise ValueError("wrong number of words")
            except (IndexError, ValueError) as error:
                fail(f"{path}:{number}: cannot read {line!r}: {error}")
    return edits


def pin_list(text):
    words = tcl_split(text)
    if len(words) % 2:
        raise ValueError("odd pin list")
    return dict(zip(words[0::2], words[1::2]))


def apply_edits(netlist, edits):
    nets = set(netlist.driver) | set(netlist.loads)
    for edit in edits:
        command = edit[0]
        if command == "eco_new_net":
            if edit[1] in nets:
                fail(f"eco_new_net {edit[1]}: the net exists")
            nets.add(edit[1])
        elif command in ("eco_add_cell", "eco_add_register"):
            pins = dict(edit[3] if command == "eco_add_cell" else edit[4])
            for net in pins.values():
                if net not in nets:
                    fail(f"{command} {edit[1]}: unknown net {net}")
            if command == "eco_add_register":
                # The layout hangs the register on a leaf of this clock; the netlist takes its root.
                cell = netlist.cells.get(edit[2])
                if cell is None or cell.kind != "register":
                    fail(f"eco_add_register {edit[1]}: {edit[2]} is not a register")
                source = edit[3]
                if source in netlist.port_net:
                    clock = netlist.port_net[source]
                elif source in netlist.instances and netlist.cell_of(source).kind == "gate":
                    gate = netlist.instances[source]
                    clock = gate.pins.get(netlist.cell_of(source).gate_pins["out"])
                else:
                    fail(f"eco_add_register {edit[1]}: clock source {source} is neither a port nor a clock gate")
                for pin in cell.clock_pins:
                    pins[pin] = clock
            netlist.add_instance(edit[1], edit[2], pins)
        elif command == "eco_use_spare":
            if edit[1] not in netlist.instances:
                fail(f"eco_use_spare: no spare {edit[1]}")
            for pin, net in edit[2].items():
                if net not in nets:
                    fail(f"eco_use_spare {edit[1]}: unknown net {net}")
                netlist.connect(edit[1], pin, net)
        elif command == "eco_drive":
            net, name, pin = edit[1], edit[2], edit[3]
            if net not in nets or name not in netlist.instances:
                fail(f"eco_drive {net} {name}: unknown net or cell")
            netlist.connect(name, pin, net)
        elif command == "eco_connect":
            name, pin, net = edit[1], edit[2], edit[3]
            if net not in nets or name not in netlist.instances:
                fail(f"eco_connect {name} {pin}: unknown net or cell")
            netlist.connect(name, pin, net)
        elif command == "eco_remove_cell":
            if edit[1] not in netlist.instances:
                fail(f"eco_remove_cell: no cell {edit[1]}")
            netlist.remove_instance(edit[1])
    return netlist


# checking the result

def self_check(original, patched, new, arguments, seed):
    """Fresh patterns through the patched routed netlist and the new one; every endpoint must agree.

    One run is random, one is enriched around the patterns where the unpatched netlist differs,
    because the changed behaviour is rare under random patterns."""
    bits = arguments.check_bits
    hold = dict(arguments.hold)
    new_model = Model(new, hold, arguments.ignore_port)
    patched_model = Model(patched, hold, arguments.ignore_port)
    original_model = Model(original, hold, arguments.ignore_port)
    problems = {}
    fresh = CutValues(bits, seed)
    original_model.simulate(fresh)
    runs = [("random", fresh)]
    new_model.simulate(fresh)
    interesting = differing_patterns(new_model, original_model, bits)
    runs.append(("enriched", enrich(fresh, interesting, bits, seed + 1, arguments.enrich)))
    counterexamples = []
    for label, cut in runs:
        new_model.simulate(cut)
        patched_model.simulate(cut)
        positions = differing_patterns(new_model, patched_model, bits)
        if len(positions):
            counterexamples.append((cut, positions))
        for key, value in new_model.endpoint_values.items():
            if key not in patched_model.endpoint_values:
                problems.setdefault(key, f"{key}: missing from the patched netlist")
            elif patched_model.endpoint_values[key] != value:
                count = popcount(patched_model.endpoint_values[key] ^ value)
                problems.setdefault(key, f"{key}: differs in {count} of {bits} {label} patterns")
    # Random patterns can miss a rare path, so every endpoint that reads a new register in the new
    # netlist must also read it in the patched one. Such a miss sends more batches looking for
    # patterns that show it, for the next run to train on.
    added = [n for n in new_model.registers if n not in original.instances]
    unread = set()
    for name in added:
        wanted = structural_endpoints(new_model, name)
        reached = structural_endpoints(patched_model, name)
        for key in sorted(wanted - reached, key=natural_key):
            unread.add(key)
            problems.setdefault(key, f"{key}: reads new register {name} in the new netlist, not in the patched one")
    for batch in range(arguments.search if unread and not counterexamples else 0):
        cut = CutValues(bits, seed + 100 + batch)
        new_model.simulate(cut)
        patched_model.simulate(cut)
        positions = differing_patterns(new_model, patched_model, bits)
        if len(positions):
            counterexamples.append((cut, positions))
            break
    extra = [k for k in patched_model.endpoint_values if k not in new_model.endpoint_values]
    return len(new_model.endpoint_values), list(problems.values()), extra, len(interesting), counterexamples


def structural_endpoints(model, register):
    """Endpoints in the fan-out of a register's outputs, through logic cells."""
    netlist = model.netlist
    instance = netlist.instances.get(register)
    if instance is None:
        return set()
    cell = netlist.cells[instance.master]
    stack = [instance.pins[p] for p in cell.outputs if p in instance.pins]
    seen = set(stack)
    keys = set()
    while stack:
        net = stack.pop()
        keys.update(model.net_endpoints.get(net, ()))
        for name, pin in netlist.loads.get(net, ()):
            load = netlist.instances[name]
            load_cell = netlist.cells[load.master]
            if load_cell.kind != "logic":
                continue
            for output in load_cell.outputs:
                following = load.pins.get(output)
                if following and following not in seen:
                    seen.add(following)
                    stack.append(following)
    return keys


# main

def default_liberty():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    directory = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("L", "SL"):
        for group in (f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz", f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                      f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"OA_{vt}VT_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}VT_SS_nldm_220123.lib"):
            files.append(os.path.join(directory, f"asap7sc7p5t_{group}"))
    for macro in ("fakeram_256x128", "fakeram7_128x64"):
        files.append(os.path.join(directory, f"{macro}.lib"))
    return files


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--old", help="netlist synthesized from the frozen RTL, same settings")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file (repeatable, globs allowed)")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", help="edits for the layout script")
    parser.add_argument("--report", help="plain-text report")
    parser.add_argument("--apply-tcl", help="apply these edits to --routed instead of computing a patch")
    parser.add_argument("--apply-to-verilog", help="write the patched routed netlist here")
    parser.add_argument("--remove-port", action="append", default=[], help="port left out of the written netlist")
    parser.add_argument("--drop-physical", action="store_true", help="leave cells without function out of it")
    parser.add_argument("--keep", action="append", default=[], help="cell (or pattern) never removed")
    parser.add_argument("--keep-file", help="file of cells never removed, one a line")
    parser.add_argument("--ignore-port", action="append", default=None, help="output ports not compared")
    parser.add_argument("--hold", action="append", default=None, help="input held constant, NAME=0|1")
    parser.add_argument("--bits", type=int, default=4096, help="random patterns per simulation")
    parser.add_argument("--check-bits", type=int, default=8192, help="random patterns of the self-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--enrich", type=float, default=0.75,
                        help="share of patterns copied from differing ones with a few cut points changed")
    parser.add_argument("--rare", type=int, default=8,
                        help="nets true (or false) in fewer patterns are not reused by signature")
    parser.add_argument("--max-points", type=int, default=40)
    parser.add_argument("--max-candidates", type=int, default=6000)
    parser.add_argument("--top-points", type=int, default=40)
    parser.add_argument("--top-functions", type=int, default=6)
    parser.add_argument("--flip-limit", type=int, default=60000)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--no-spares", action="store_true",
                        help="add every cell new, to be placed beside its logic, instead of rewiring spares")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--point", action="append", default=[],
                        help="routed net that may take a new function (repeatable); without it, any net may")
    parser.add_argument("--assign", action="append", default=[],
                        help="ROUTED=NEW: the routed net takes the function of this new net before any search")
    parser.add_argument("--exact-cones", action="store_true",
                        help="copy the whole cone of a new register or an assigned point down to registers and ports")
    parser.add_argument("--no-constant-points", action="store_true",
                        help="never give a new function to a net that is constant in every pattern")
    parser.add_argument("--new-cell-vt", choices=["L", "SL", "R"],
                        help="threshold flavour of every new logic cell")
    parser.add_argument("--size-gates", action="store_true",
                        help="size a gate at a point by the point's load count")
    parser.add_argument("--gate-in", choices=["off", "on", "first"], default="off",
                        help="also try the old value of a point gated by a new term (first: prefer it)")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--refine", type=int, default=4,
                        help="runs again with the self-check's counterexamples, at most this often")
    parser.add_argument("--search", type=int, default=24,
                        help="extra batches that look for patterns showing a structural miss")
    parser.add_argument("--copies", type=int, default=32,
                        help="training patterns made from each counterexample")
    parser.add_argument("--any-spare-unit", action="store_true", help="take spares of other units too")
    parser.add_argument("--drop-edit", type=int, action="append", default=[],
                        help="leave out edit N (from 1) of the written Tcl, to see the self-check fail")
    arguments = parser.parse_args()
    if arguments.ignore_port is None:
        arguments.ignore_port = ["scan_out"]
    if arguments.hold is None:
        arguments.hold = ["scan_en=0"]
    held = []
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: value must be 0 or 1")
        held.append((name, int(value)))
    arguments.hold = held
    if arguments.keep_file:
        with open(arguments.keep_file) as stream:
            arguments.keep.extend(line.strip() for line in stream if line.strip() and not line.startswith("#"))
    if arguments.bits % 64 or arguments.check_bits % 64:
        fail("--bits and --check-bits must be multiples of 64")
    files = []
    for item in arguments.liberty or default_liberty():
        matched = sorted(glob.glob(item))
        if not matched:
            fail(f"no Liberty file {item}")
        files.extend(matched)
    arguments.liberty = files
    return arguments


def main():
    arguments = parse_arguments()
    cells = read_liberty(arguments.liberty)
    log(f"read {len(cells)} cells from {len(arguments.liberty)} Liberty files")
    routed = Netlist.read(arguments.routed, cells)
    log(f"read routed netlist {arguments.routed}: {len(routed.instances)} instances")

    if arguments.apply_tcl:
        if not arguments.apply_to_verilog:
            fail("--apply-tcl needs --apply-to-verilog")
        apply_edits(routed, read_edits(arguments.apply_tcl))
        routed.write(arguments.apply_to_verilog, arguments.remove_port, arguments.drop_physical)
        log(f"wrote {arguments.apply_to_verilog}")
        return 0

    if not (arguments.new and arguments.tcl and arguments.report):
        fail("--new, --tcl and --report are needed to compute a patch")
    new = Netlist.read(arguments.new, cells)
    log(f"read new netlist {arguments.new}: {len(new.instances)} instances")
    old = None
    if arguments.old:
        old = Netlist.read(arguments.old, cells)
        log(f"read old netlist {arguments.old}: {len(old.instances)} instances")

    counterexamples = []
    for attempt in range(arguments.refine + 1):
        engine = Engine(arguments, cells, routed, new, old)
        engine.attempt = attempt
        engine.run(counterexamples)
        edits = engine.edits()
        written = [e for i, e in enumerate(edits, 1) if i not in arguments.drop_edit]
        with open(arguments.tcl, "w") as stream:
            for edit in written:
                stream.write(format_edit(edit) + "\n")
        log(f"wrote {len(written)} edits to {arguments.tcl}")

        # self-check on a fresh copy, from the Tcl as written
        patched = apply_edits(routed.copy(), read_edits(arguments.tcl))
        compared, problems, extra, interesting, found = self_check(routed, patched, new, arguments,
                                                                   arguments.seed + 1000 + attempt)
        log(f"self-check: {compared} endpoints, {interesting} differing random patterns before the patch, "
            f"{len(problems)} mismatches after it")
        for problem in problems[:20]:
            log(f"  {problem}")
        if not problems or arguments.drop_edit or attempt == arguments.refine:
            break
        counterexamples.extend(found)
        log(f"attempt {attempt + 2} with {sum(len(p) for _, p in counterexamples)} counterexample patterns")
    passed = not problems

    if arguments.apply_to_verilog:
        patched.write(arguments.apply_to_verilog, arguments.remove_port, arguments.drop_physical)
        log(f"wrote {arguments.apply_to_verilog}")

    write_report(arguments, engine, edits, written, compared, problems, extra, interesting)
    return 0 if passed else 1


def write_report(arguments, engine, edits, written, compared, problems, extra, interesting):
    counts = defaultdict(int)
    for edit in written:
        counts[edit[0]] += 1
    touched = set()
    for edit in written:
        if edit[0] == "eco_new_net":
            touched.add(edit[1])
        elif edit[0] in ("eco_add_cell", "eco_use_spare", "eco_add_register"):
            touched.update(edit[-1].values())
        elif edit[0] == "eco_drive":
            touched.add(edit[1])
        elif edit[0] == "eco_connect":
            touched.add(edit[3])
            old = engine.original.instances[edit[1]].pins.get(edit[2])
            if old:
                touched.add(old)
        elif edit[0] == "eco_remove_cell":
            touched.update(engine.original.instances[edit[1]].pins.values())
    lines = []
    lines.append(f"ECO patch {arguments.prefix.rstrip('_')}")
    lines.append(f"routed netlist   {arguments.routed}")
    lines.append(f"new netlist      {arguments.new}")
    if arguments.old:
        lines.append(f"old netlist      {arguments.old}")
    lines.append(f"patterns         {arguments.bits} (seed {arguments.seed}), self-check {arguments.check_bits}")
    lines.append(f"runs             {engine.attempt + 1}, the last with {engine.bits} training patterns")
    lines.append("")
    lines.append("Counts")
    lines.append(f"  cells added        {counts['eco_add_cell'] + counts['eco_add_register']}"
                 f" ({counts['eco_add_register']} registers)")
    lines.append(f"  spares used        {counts['eco_use_spare']}")
    lines.append(f"  cells removed      {counts['eco_remove_cell']}")
    lines.append(f"  nets touched       {len(touched)} ({counts['eco_new_net']} new)")
    lines.append(f"  pins moved         {counts['eco_connect']}, drivers replaced {counts['eco_drive']}")
    lines.append(f"  added or rewired   {counts['eco_add_cell'] + counts['eco_add_register'] + counts['eco_use_spare']}")
    lines.append("")
    lines.append(f"Changed endpoints before the patch: {len(engine.initial_wrong)}")
    for key in sorted(engine.initial_wrong, key=natural_key)[:60]:
        lines.append(f"  {key}")
    if len(engine.initial_wrong) > 60:
        lines.append(f"  ... and {len(engine.initial_wrong) - 60} more")
    lines.append("")
    lines.append("Rectification points")
    for number, point in enumerate(engine.points, 1):
        if point.get("gate"):
            lines.append(f"  {number}. routed net {point['net']} keeps its function, {point['gate'].upper()} new net "
                         f"{point['function']}, for its loads")
        else:
            lines.append(f"  {number}. routed net {point['net']} takes the function of new net {point['function']}")
        action, name, pin = point["how"]
        name = engine.spare_use.get(name, name)
        name = engine.renamed.get(name, name)
        how = f"{action} {name}/{pin}" if pin else f"{action} {name}"
        lines.append(f"     {how}; {point['cells']} cells; wrong endpoint-patterns in its fan-out "
                     f"{point['before']} -> {point['left']}; agrees on {point['care'] - point['violations']} of "
                     f"{point['care']} patterns where this net alone decides its fan-out")
        if arguments.old:
            carried = f"carries old net {point['old']}" if point["old"] else "matches no old net"
            fresh = f"already in the old netlist as {point['new_in_old']}" if point["new_in_old"] else \
                "absent from the old netlist"
            lines.append(f"     old reference: the routed net {carried}; the new function is {fresh}")
    if not engine.points:
        lines.append("  none")
    lines.append("")
    lines.append("New registers")
    for record in engine.new_registers:
        lines.append(f"  {record['name']} {record['master']} clock {record['clock']}")
    if not engine.new_registers:
        lines.append("  none")
    lines.append("")
    lines.append(f"Routed endpoints absent from the new netlist: {len(extra)}")
    for key in sorted(extra, key=natural_key)[:20]:
        lines.append(f"  {key}")
    lines.append("")
    if arguments.drop_edit:
        lines.append(f"Edits left out on request: {', '.join(map(str, arguments.drop_edit))}")
    lines.append(f"Self-check: {compared} endpoints compared on {arguments.check_bits} fresh random patterns "
                 f"and {arguments.check_bits} enriched around the {interesting} where the unpatched netlist differs, "
                 f"{len(problems)} mismatches: {'PASS' if not problems else 'FAIL'}")
    for problem in problems[:40]:
        lines.append(f"  {problem}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
