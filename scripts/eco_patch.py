#!/usr/bin/env python3
# Functional ECO patch between netlists

import argparse
import gzip
import hashlib
import re
import sys
import time
from collections import Counter


class EcoError(Exception):
    pass


def say(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty

LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|bus|ff|latch|statetable|type)[ \t]*\(([^)]*)\)[ \t]*\{"
    r"|(direction|function|clock|next_state|clear|preset|data_in|enable|bus_type|bit_from|bit_to"
    r"|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin"
    r"|clock_gate_out_pin)[ \t]*:[ \t]*([^;\n]*);)", re.M)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.role = None
        self.bus_type = None
        self.bits = [name]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = None
        self.gating = False
        self.kind = None
        self.outputs = {}
        self.inputs = []
        self.clock_pins = set()
        self.data_pin = None
        self.async_pins = []
        self.enable_pins = []
        self.sense = {}
        self.buffer = False
        self.inverter = False


def parse_function(text, variables):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"Liberty function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function: {text}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in variables:
                variables.append(token)
            value = f"v{variables.index(token)}"
        else:
            raise EcoError(f"Liberty function not understood: {text}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return value
            value = f"({value} & {exclusive()})"

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    expression = either()
    if position != len(tokens):
        raise EcoError(f"Liberty function not understood: {text}")
    return expression


def compile_function(text):
    variables = []
    expression = parse_function(text, variables)
    arguments = "".join(f", v{index}" for index in range(len(variables)))
    return eval(f"lambda M{arguments}: {expression}"), variables


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}")
        types = {}
        current_type = None
        cell = None
        pins = []
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "type":
                current_type = types.setdefault(argument.strip().strip('"'), {})
                continue
            if group == "cell":
                name = argument.strip().strip('"')
                cell = None if name in cells else Cell(name)
                if cell:
                    cells[name] = cell
                current_type = None
                pins = []
                continue
            if attribute in ("bit_from", "bit_to") and current_type is not None:
                current_type[attribute] = int(value.strip())
                continue
            if cell is None:
                continue
            if group in ("pin", "bus"):
                names = [part.strip().strip('"') for part in argument.split(",")]
                if group == "pin" and all("[" in name for name in names):
                    continue
                pins = []
                for name in names:
                    pin = cell.pins.setdefault(name, Pin(name))
                    pins.append(pin)
            elif group in ("ff", "latch"):
                cell.sequential = {"kind": group, "variables": [part.strip() for part in argument.split(",")]}
            elif group == "statetable":
                cell.gating = True
            elif attribute == "clock_gating_integrated_cell":
                cell.gating = True
            elif attribute in ("next_state", "clear", "preset", "data_in", "enable"):
                if cell.sequential is not None:
                    cell.sequential[attribute] = value.strip().strip('"')
            elif attribute is not None:
                value = value.strip().strip('"')
                for pin in pins:
                    if attribute == "direction":
                        pin.direction = value
                    elif attribute == "function":
                        pin.function = value
                    elif attribute == "clock":
                        pin.clock = value == "true"
                    elif attribute == "bus_type":
                        pin.bus_type = types.get(value)
                        if pin.bus_type is None or len(pin.bus_type) != 2:
                            raise EcoError(f"{path}: bus type {value} of {cell.name}/{pin.name} is not defined")
                    elif value == "true":
                        pin.role = attribute
    for cell in cells.values():
        finish_cell(cell)
    return cells


def finish_cell(cell):
    for pin in cell.pins.values():
        if pin.bus_type:
            first, last = pin.bus_type["bit_from"], pin.bus_type["bit_to"]
            step = -1 if first > last else 1
            pin.bits = [f"{pin.name}[{index}]" for index in range(first, last + step, step)]
    inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
    outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
    cell.inputs = [pin.name for pin in inputs]
    cell.clock_pins = {pin.name for pin in inputs if pin.clock or pin.role == "clock_gate_clock_pin"}

    # Sort out registers and latches
    if cell.sequential:
        sequential = cell.sequential
        cell.kind = sequential["kind"]
        state_text = sequential.get("next_state" if cell.kind == "ff" else "data_in")
        if not state_text:
            raise EcoError(f"{cell.name} has a {cell.kind} group without its data function")
        function, variables = compile_function(state_text)
        cell.data_pin = "D" if "D" in variables else (variables[0] if len(variables) == 1 else None)
        if cell.data_pin is None:
            raise EcoError(f"{cell.name}: no data pin in {state_text}")
        high = function(1, *[1 if name == cell.data_pin else 0 for name in variables])
        low = function(1, *[0 for _ in variables])
        if high == low:
            raise EcoError(f"{cell.name}: {state_text} does not follow its data pin")
        for key in ("clear", "preset"):
            if key in sequential:
                for name in compile_function(sequential[key])[1]:
                    if name not in cell.async_pins:
                        cell.async_pins.append(name)
        if cell.kind == "latch" and "enable" in sequential:
            cell.clock_pins |= set(compile_function(sequential["enable"])[1])
        direct, inverse = sequential["variables"][:2]
        if high == 0:
            direct, inverse = inverse, direct
        for pin in outputs:
            if not pin.function:
                raise EcoError(f"{cell.name}/{pin.name} has no function")
            function, variables = compile_function(pin.function)
            values = []
            for state in (0, 1):
                known = {direct: state, inverse: 1 - state}
                if any(name not in known for name in variables):
                    raise EcoError(f"{cell.name}/{pin.name}: {pin.function} is not a function of the state")
                values.append(function(1, *[known[name] for name in variables]))
            cell.sense[pin.name] = {(0, 1): "state", (1, 0): "complement", (0, 0): "zero", (1, 1): "one"}[tuple(values)]
        return

    # Sort out clock gates, macros and logic
    if cell.gating:
        cell.kind = "gate"
        cell.enable_pins = [pin.name for pin in inputs if pin.name not in cell.clock_pins]
        return
    if not outputs:
        cell.kind = "physical"
        return
    if any(not pin.function for pin in outputs) or any(pin.bus_type for pin in cell.pins.values()):
        cell.kind = "macro"
        return
    cell.kind = "logic"
    for pin in outputs:
        function, variables = compile_function(pin.function)
        for name in variables:
            if name not in cell.inputs:
                raise EcoError(f"{cell.name}/{pin.name}: {pin.function} names no input pin {name}")
        cell.outputs[pin.name] = (function, variables)
    if len(outputs) == 1 and len(cell.inputs) == 1:
        function, variables = cell.outputs[outputs[0].name]
        if variables:
            cell.buffer = function(1, 0) == 0 and function(1, 1) == 1
            cell.inverter = function(1, 0) == 1 and function(1, 1) == 0


# Verilog

VERILOG_TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|`[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
ZERO, ONE = "1'b0", "1'b1"
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1"}


class Netlist:
    def __init__(self, label):
        self.label = label
        self.module = None
        self.net_index = {}
        self.net_names = []
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_verilog(path, label):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("/*", "//", "`"))]
    netlist = Netlist(label)
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise EcoError(f"{path}: expected '{expected}' but found '{token}' near token {position}")
        position += 1
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise EcoError(f"{path}: expected a number but found '{token}'")
        return int(token)

    def range_bits(base, high, low):
        step = -1 if high > low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def declaration(keyword):
        while peek() in ("wire", "reg", "logic", "signed", "tri"):
            take()
        bounds = None
        if peek() == "[":
            take()
            high = number()
            take(":")
            low = number()
            take("]")
            bounds = (high, low)
        while True:
            name = identifier(take())
            if bounds:
                netlist.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                bits = range_bits(name, *bounds) if bounds else [name]
                for bit in bits:
                    netlist.ports[bit] = keyword
                    netlist.net(bit)
            elif keyword in ("supply0", "supply1"):
                netlist.aliases.append((name, ONE if keyword == "supply1" else ZERO))
            if peek() != ",":
                break
            if peek(1) in ("input", "output", "inout"):
                break
            take(",")

    def constant_bits(token):
        match = CONSTANT.match(token)
        if not match:
            raise EcoError(f"{path}: a constant without a width, {token}, is not supported")
        width, base, digits = match.groups()
        digits = digits.replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise EcoError(f"{path}: constant {token} holds x or z")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
        width = int(width) if width else 32
        return [ONE if (value >> index) & 1 else ZERO for index in range(width - 1, -1, -1)]

    def expression():
        token = peek()
        if token == "{":
            take()
            if peek(1) == "{" and peek().isdigit():
                count = number()
                take("{")
                bits = expression()
                take("}")
                take("}")
                return bits * count
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ",":
                    take()
                    continue
                take("}")
                return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            raise EcoError(f"{path}: a constant without a width, {token}, is not supported")
        name = identifier(token)
        if peek() == "[":
            take()
            high = number()
            if peek() == ":":
                take()
                low = number()
                take("]")
                return range_bits(name, high, low)
            take("]")
            return [f"{name}[{high}]"]
        if name in netlist.ranges:
            return range_bits(name, *netlist.ranges[name])
        return [name]

    # Read the module header
    while peek() is not None and peek() != "module":
        take()
    take("module")
    netlist.module = identifier(take())
    if peek() == "#":
        raise EcoError(f"{path}: a parameterized module is not supported")
    if peek() == "(":
        take()
        while peek() != ")":
            token = peek()
            if token in ("input", "output", "inout"):
                take()
                declaration(token)
            else:
                take()
            if peek() == ",":
                take()
        take(")")
    take(";")

    # Read the module body
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in DECLARATIONS:
            declaration(token)
            take(";")
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
            netlist.aliases.extend(zip(left, right))
        elif token == "module":
            raise EcoError(f"{path}: more than one module")
        else:
            master = identifier(token)
            if peek() == "#":
                take()
                depth = 0
                while True:
                    part = take()
                    depth += part == "("
                    depth -= part == ")"
                    if depth == 0:
                        break
            name = identifier(take())
            take("(")
            connections = {}
            while peek() != ")":
                if peek() != ".":
                    raise EcoError(f"{path}: {name} connects its pins by position")
                take(".")
                pin = identifier(take())
                take("(")
                connections[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.instances.append((name, master, connections))
    while peek() is not None:
        if take() == "module":
            raise EcoError(f"{path}: more than one module")
    return netlist


# Design model

class Design:
    def __init__(self, netlist, cells):
        self.label = netlist.label
        self.netlist = netlist
        self.names = netlist.net_names
        self.instances = []
        self.driver = {}
        self.loads = Counter()
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.logic = []
        self.unknown = Counter()

        # Join assigned nets
        # A port or a constant stands for the nets joined to it, as the layout database keeps one net.
        joined = {}

        def find(name):
            while name in joined:
                name = joined[name]
            return name

        for left, right in netlist.aliases:
            left, right = find(left), find(right)
            if left == right:
                continue
            if left in netlist.ports or left in (ZERO, ONE):
                left, right = right, left
            if left in (ZERO, ONE):
                raise EcoError(f"{self.label}: assign ties {ZERO} to {ONE}")
            joined[left] = right
        self.zero = netlist.net(ZERO)
        self.one = netlist.net(ONE)
        self.driver[self.zero] = (None, "constant")
        self.driver[self.one] = (None, "constant")
        self.port_net = {port: netlist.net(find(port)) for port in netlist.ports}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drive(self.port_net[port], None, "port")
            elif direction == "inout":
                raise EcoError(f"{self.label}: inout port {port} is not supported")
            else:
                self.loads[self.port_net[port]] += 1

        # Bind pins to nets
        for name, master, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                if any(connections.values()):
                    raise EcoError(f"{self.label}: no Liberty cell for {master} ({name})")
                self.unknown[master] += 1
                continue
            if cell.kind == "physical":
                continue
            index = len(self.instances)
            pins = {}
            for pin_name, bits in connections.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    raise EcoError(f"{self.label}: {master} has no pin {pin_name} ({name})")
                if not bits:
                    continue
                if len(bits) != len(pin.bits):
                    raise EcoError(f"{self.label}: {name}/{pin_name} takes {len(pin.bits)} bits, given {len(bits)}")
                for bit_name, net_name in zip(pin.bits, bits):
                    net = netlist.net(find(net_name))
                    pins[bit_name] = net
                    if pin.direction == "output":
                        self.drive(net, index, bit_name)
                    else:
                        self.loads[net] += 1
            self.instances.append((name, cell, pins))
            if cell.kind in ("ff", "latch"):
                self.registers[name] = index
            elif cell.kind == "gate":
                self.gates[name] = index
            elif cell.kind == "macro":
                self.macros[name] = index
            else:
                self.logic.append(index)
                for input_name in cell.inputs:
                    if input_name not in pins:
                        raise EcoError(f"{self.label}: input {input_name} of {name} is not connected")
        floating = [self.names[net] for net in self.loads if net not in self.driver]
        if floating:
            raise EcoError(f"{self.label}: {len(floating)} nets have loads and no driver, first {floating[0]}")

    def drive(self, net, instance, pin):
        if net in self.driver:
            raise EcoError(f"{self.label}: net {self.names[net]} has two drivers")
        self.driver[net] = (instance, pin)

    def order(self):
        # Sort the logic cells so that every cell follows its fanin
        waiting = {}
        users = {}
        ready = []
        for index in self.logic:
            name, cell, pins = self.instances[index]
            count = 0
            for input_name in cell.inputs:
                source = self.driver[pins[input_name]][0]
                if source is not None and self.instances[source][1].kind == "logic":
                    users.setdefault(source, []).append(index)
                    count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for user in users.get(index, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.logic):
            stuck = next(index for index in self.logic if waiting[index] > 0)
            raise EcoError(f"{self.label}: combinational loop through {self.instances[stuck][0]}")
        return ordered

    def sources(self, register_keys):
        # Name every net that the simulation starts from, with its sense
        found = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                found[self.port_net[port]] = (f"port:{port}", "state")
        for index, (name, cell, pins) in enumerate(self.instances):
            if cell.kind in ("ff", "latch"):
                for pin_name, sense in cell.sense.items():
                    if pin_name in pins:
                        found[pins[pin_name]] = (f"register:{register_keys[name]}", sense)
            elif cell.kind in ("gate", "macro"):
                for bit_name, net in pins.items():
                    if self.driver[net][0] == index:
                        found[net] = (f"{cell.kind}:{name}/{bit_name}", "state")
        return found


def random_word(seed, key, width, mask):
    digest = hashlib.shake_256(f"{seed}/{key}".encode()).digest((width + 7) // 8)
    return int.from_bytes(digest, "little") & mask


def sensed(word, sense, mask):
    return {"state": word, "complement": mask ^ word, "zero": 0, "one": mask}[sense]


def simulate(design, sources, seed, width, order):
    mask = (1 << width) - 1
    values = [None] * len(design.names)
    values[design.zero] = 0
    values[design.one] = mask
    for net, (key, sense) in sources.items():
        values[net] = sensed(random_word(seed, key, width, mask), sense, mask)
    for index in order:
        name, cell, pins = design.instances[index]
        for output, (function, variables) in cell.outputs.items():
            net = pins.get(output)
            if net is not None:
                values[net] = function(mask, *[values[pins[variable]] for variable in variables])
    return values


def cone(design, sources, root):
    # List the logic of one net's fanin cone in evaluation order
    inputs = []
    steps = []
    done = {design.zero, design.one}
    stack = [root]
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        if net in sources:
            inputs.append((net, *sources[net]))
            done.add(net)
            stack.pop()
            continue
        source, pin = design.driver.get(net, (None, None))
        if source is None or design.instances[source][1].kind != "logic":
            raise EcoError(f"{design.label}: net {design.names[net]} is neither logic nor a source")
        cell, pins = design.instances[source][1:]
        function, variables = cell.outputs[pin]
        arguments = [pins[variable] for variable in variables]
        pending = [argument for argument in arguments if argument not in done]
        if pending:
            stack.extend(pending)
            continue
        steps.append((net, function, arguments))
        done.add(net)
        stack.pop()
    return root, inputs, steps


def evaluate(design, logic, words, mask):
    root, inputs, steps = logic
    values = {design.zero: 0, design.one: mask}
    for net, key, sense in inputs:
        values[net] = sensed(words[key], sense, mask)
    for net, function, arguments in steps:
        values[net] = function(mask, *[values[argument] for argument in arguments])
    return values[root]


def index_bit_word(bit, count):
    # Spread bit k of the indices 0 .. 2^count - 1 over a word, one index to a bit
    size = 1 << max(count, 3)
    if bit < 3:
        return int.from_bytes(bytes([(0xAA, 0xCC, 0xF0)[bit]]) * (size // 8), "little")
    run = 1 << (bit - 3)
    return int.from_bytes((b"\x00" * run + b"\xff" * run) * (size // (16 * run)), "little")


def supports(design, sources, order, numbers):
    # Collect the sources that each net reads through logic
    empty = frozenset()
    found = [None] * len(design.names)
    found[design.zero] = empty
    found[design.one] = empty
    for net, (key, sense) in sources.items():
        found[net] = frozenset((numbers.setdefault(key, len(numbers)),))
    for index in order:
        name, cell, pins = design.instances[index]
        union = empty
        for input_name in cell.inputs:
            part = found[pins[input_name]]
            if part is union or part <= union:
                continue
            union = part if union <= part else union | part
        for output in cell.outputs:
            if output in pins:
                found[pins[output]] = union
    return found


def clock_nets(design):
    # Trace clock pins back through buffers, inverters and clock gates
    marked = set()
    stack = []
    for name, cell, pins in design.instances:
        for pin_name in cell.clock_pins:
            if pin_name in pins:
                stack.append(pins[pin_name])
    while stack:
        net = stack.pop()
        if net in marked:
            continue
        marked.add(net)
        source = design.driver.get(net, (None, None))[0]
        if source is None:
            continue
        name, cell, pins = design.instances[source]
        if cell.kind == "logic" and (cell.buffer or cell.inverter):
            stack.append(pins[cell.inputs[0]])
        elif cell.kind == "gate":
            stack.extend(pins[pin] for pin in cell.clock_pins if pin in pins)
    return marked


def clock_root(design, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        source, pin = design.driver.get(net, (None, None))
        if source is None:
            return design.names[net] if pin == "port" else "?"
        name, cell, pins = design.instances[source]
        if cell.kind == "logic" and (cell.buffer or cell.inverter):
            net = pins[cell.inputs[0]]
            continue
        return name
    return "?"


def pair_registers(old, new):
    base = re.compile(r"\$_[A-Za-z0-9_]*$")
    pairs = {name: name for name in new.registers if name in old.registers}
    loose_old = {}
    for name in old.registers:
        if name not in pairs and not name.startswith("scan_lockup_"):
            loose_old.setdefault(base.sub("", name), []).append(name)
    loose_new = {}
    for name in new.registers:
        if name not in pairs:
            loose_new.setdefault(base.sub("", name), []).append(name)
    for stem, names in loose_new.items():
        if len(names) == 1 and len(loose_old.get(stem, ())) == 1:
            pairs[names[0]] = loose_old.pop(stem)[0]
    missing = sorted(name for names in loose_old.values() for name in names)
    if missing:
        raise EcoError(f"{len(missing)} registers of OLD are not in NEW, first {missing[0]}")
    return pairs


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def weak_limit(width):
    return max(4, width // 64)


def weak(value, width):
    ones = value.bit_count()
    return ones < weak_limit(width) or ones > width - weak_limit(width)


def tcl_word(text):
    if re.fullmatch(r'[^\s{}\\"]+', text):
        return text
    if "\\" in text or text.count("{") != text.count("}"):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def endpoints(design, pairs):
    # List NEW endpoints with the OLD owner that matches each
    found = []
    for name, index in sorted(design.registers.items(), key=lambda item: natural(item[0])):
        cell, pins = design.instances[index][1:]
        for pin in [cell.data_pin] + cell.async_pins:
            found.append(("register", name, pin, pins.get(pin), pairs.get(name)))
    for name, index in sorted(design.gates.items(), key=lambda item: natural(item[0])):
        cell, pins = design.instances[index][1:]
        for pin in cell.enable_pins:
            found.append(("gate", name, pin, pins.get(pin), name))
    for name, index in sorted(design.macros.items(), key=lambda item: natural(item[0])):
        cell, pins = design.instances[index][1:]
        for pin_name in cell.inputs:
            if pin_name not in cell.clock_pins:
                for bit in cell.pins[pin_name].bits:
                    found.append(("macro", name, bit, pins.get(bit), name))
    for port in sorted(design.netlist.ports, key=natural):
        if design.netlist.ports[port] == "output":
            found.append(("port", "PORT", port, design.port_net[port], "PORT"))
    return found


def old_endpoint(old, kind, owner, pin, new_cell):
    if kind == "port":
        return old.port_net[pin], pin
    table = {"register": old.registers, "gate": old.gates, "macro": old.macros}[kind]
    cell, pins = old.instances[table[owner]][1:]
    if kind == "register" and pin == new_cell.data_pin:
        pin = cell.data_pin
    elif pin not in cell.pins and pin not in {bit for part in cell.pins.values() for bit in part.bits}:
        raise EcoError(f"OLD {owner} ({cell.name}) has no pin {pin}")
    return pins.get(pin), pin


# Patch

class Patch:
    def __init__(self, args, old, new, values, support, sources, keys, width, fresh, cells):
        self.old, self.new = old, new
        self.old_values, self.new_values = values
        self.old_support, self.new_support = support
        self.old_sources, self.new_sources = sources
        self.keys = keys
        self.exhaustive_limit = args.exhaustive_limit
        self.cones = {}
        self.proofs = Counter()
        self.largest_proof = None
        self.proof_time = 0.0
        self.fresh = fresh
        self.width = width
        self.mask = (1 << width) - 1
        self.prefix = args.prefix
        self.memo = {}
        self.entries = []
        self.copies = {}
        self.inverted = {}
        self.new_nets = []
        self.reused = {}
        self.new_outputs = {}
        self.copied_masters = Counter()
        self.reasons = Counter()
        self.inverters = 0
        inverter = cells.get(args.inverter)
        if inverter is None or not inverter.inverter:
            raise EcoError(f"{args.inverter} is not an inverter of the libraries")
        self.inverter = inverter
        self.index_old()

    def index_old(self):
        # Rank the usable nets of OLD under each signature
        # Register outputs and logic come before buffers, and buffers before a port's own net, so that new
        # logic reads an input port behind its port buffer. Clock nets are never offered for data.
        clocks = clock_nets(self.old)
        ranked = {}
        ties = {}
        for net, value in enumerate(self.old_values):
            if value is None or net in (self.old.zero, self.old.one):
                continue
            source, pin = self.old.driver.get(net, (None, None))
            if source is None and pin != "port":
                continue
            if net in clocks and pin != "port":
                continue
            rank = 2 if source is None else 0
            if source is not None:
                cell = self.old.instances[source][1]
                rank = 1 if cell.kind == "logic" and cell.buffer else 0
                if cell.kind == "logic" and not cell.inputs:
                    ties.setdefault(value, []).append((self.old.loads[net], self.old.names[net], net))
            ranked.setdefault(value, []).append((rank, self.old.loads[net], self.old.names[net], net))
        self.ranked = {value: [item[-1] for item in sorted(items)] for value, items in ranked.items()}
        self.ties = {value: min(items)[-1] for value, items in ties.items()}
        self.clock_count = len(clocks)

    def candidates(self, value, support, strong):
        found = [net for net in self.ranked.get(value, ()) if self.old_support[net] == support]
        if strong and not found and value in self.ranked:
            self.reasons["support"] += 1
        return found

    def cone(self, design, net):
        key = (design.label, net)
        if key not in self.cones:
            sources = self.old_sources if design is self.old else self.new_sources
            self.cones[key] = cone(design, sources, net)
        return self.cones[key]

    def prove(self, net, old_net, support, sense):
        # Compare both cones over every assignment of the shared sources
        # Above 16 sources the assignments are taken in blocks of 2^16, so that no word grows past 8 KB and a
        # difference ends the proof at its first block.
        started = time.perf_counter()
        keys = [self.keys[number] for number in sorted(support)]
        block = min(len(keys), 16)
        mask = (1 << (1 << max(block, 3))) - 1
        low = {key: index_bit_word(bit, block) for bit, key in enumerate(keys[:block])}
        new_logic = self.cone(self.new, net)
        old_logic = self.cone(self.old, old_net)
        proved = True
        for chunk in range(1 << (len(keys) - block)):
            words = dict(low)
            for bit, key in enumerate(keys[block:]):
                words[key] = mask if chunk >> bit & 1 else 0
            expected = evaluate(self.new, new_logic, words, mask)
            if sense == "inverted":
                expected ^= mask
            if evaluate(self.old, old_logic, words, mask) != expected:
                proved = False
                break
        self.proof_time += time.perf_counter() - started
        if proved:
            self.largest_proof = max(self.largest_proof or 0, len(keys))
        return proved

    def match(self, net, value, support):
        # Pick the OLD net that stands for a NEW net, equal or inverted
        # A weak signature is reused only on an exhaustive proof. A strong one is proved too where its sources
        # are few enough, and otherwise rests on its signature.
        strong = not weak(value, self.width)
        provable = len(support) <= self.exhaustive_limit
        if not strong and not provable:
            return None
        for sense, target in (("equal", value), ("inverted", self.mask ^ value)):
            found = self.candidates(target, support, strong)
            if not provable:
                if found:
                    self.proofs["signature"] += 1
                    return found[0], sense
                continue
            for old_net in found:
                if self.prove(net, old_net, support, sense):
                    self.proofs["strong" if strong else "weak"] += 1
                    return old_net, sense
                self.proofs["disproved"] += 1
        return None

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return f"new:{name}"

    def reuse(self, old_net, new_net, sense):
        name = self.old.names[old_net]
        self.reused.setdefault(name, []).append((self.new.names[new_net], sense))
        return f"old:{name}"

    def structurally_constant(self, net):
        # Follow buffers and inverters back to a tie cell or a constant
        while True:
            source, pin = self.new.driver[net]
            if source is None:
                return pin == "constant"
            cell, pins = self.new.instances[source][1:]
            if cell.kind != "logic":
                return False
            if not cell.inputs:
                return True
            if not (cell.buffer or cell.inverter):
                return False
            net = pins[cell.inputs[0]]

    def plan(self, net):
        # Decide how one NEW net is reached in the patch
        # A weak signature is never trusted alone, because decodes that the random words seldom reach all look
        # alike. An OLD net must also read the same sources, which turns away nets that differ only in
        # conditions the words never meet.
        if net in self.new_outputs:
            return ("ref", self.new_outputs[net])
        value = self.new_values[net]
        support = self.new_support[net]
        source, pin = self.new.driver[net]
        if value in (0, self.mask) and self.structurally_constant(net):
            if value in self.ties:
                return ("ref", self.reuse(self.ties[value], net, "equal"))
            if source is None:
                raise EcoError(f"NEW uses constant {self.new.names[net]} and OLD has no tie cell for it")
        reads_new = not support.isdisjoint(self.fresh)
        found = None if reads_new else self.match(net, value, support)
        if found is not None:
            old_net, sense = found
            if sense == "equal":
                return ("ref", self.reuse(old_net, net, "equal"))
            if old_net not in self.inverted:
                output = self.new_net()
                self.inverters += 1
                self.entries.append((f"{self.prefix}_cell_{len(self.entries) + 1}", self.inverter.name,
                                     [(self.inverter.inputs[0], self.reuse(old_net, net, "inverted")),
                                      (next(iter(self.inverter.outputs)), output)]))
                self.inverted[old_net] = output
            return ("ref", self.inverted[old_net])
        if source is None:
            raise EcoError(f"NEW source {self.new.names[net]} ({pin}) has no equal net in OLD")
        name, cell, pins = self.new.instances[source]
        if cell.kind != "logic":
            raise EcoError(f"NEW source {self.new.names[net]} ({name}/{pin}) has no equal net in OLD")
        self.reasons["reads a new register" if reads_new else "weak" if weak(value, self.width) else "no equal"] += 1
        return ("copy", source)

    def resolve(self, root):
        stack = [root]
        plans = {}
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net not in plans:
                plans[net] = self.plan(net)
            action, detail = plans[net]
            if action == "ref":
                self.memo[net] = detail
                stack.pop()
                continue
            name, cell, pins = self.new.instances[detail]
            pending = [pins[pin] for pin in cell.inputs if pins[pin] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[net] = self.copy(detail, net)
            stack.pop()
        return self.memo[root]

    def copy(self, source, net):
        name, cell, pins = self.new.instances[source]
        entry = self.copies.get(source)
        if entry is None:
            connections = [(pin, self.memo[pins[pin]]) for pin in cell.inputs]
            entry = (f"{self.prefix}_cell_{len(self.entries) + 1}", cell.name, connections)
            self.entries.append(entry)
            self.copies[source] = entry
            self.copied_masters[cell.name] += 1
        pin = self.new.driver[net][1]
        for existing, reference in entry[2]:
            if existing == pin:
                return reference
        reference = self.new_net()
        entry[2].append((pin, reference))
        return reference


def check_patch(old, new, sources, orders, seed, width, cells, cells_out, reconnects, checks):
    # Simulate OLD with the patch applied and compare it with NEW under another seed
    mask = (1 << width) - 1
    old_values = simulate(old, sources[0], seed, width, orders[0])
    new_values = simulate(new, sources[1], seed, width, orders[1])
    values = {}

    def value(reference):
        space, name = reference.split(":", 1)
        if space == "old":
            return old_values[old.netlist.net_index[name]]
        if name not in values:
            raise EcoError(f"patch net {name} is used before it is driven")
        return values[name]

    register_inputs = {}
    for name, master, connections in cells_out:
        cell = cells[master]
        if cell.kind in ("ff", "latch"):
            state = random_word(seed, f"register:{name}", width, mask)
            for pin, reference in connections:
                if pin in cell.sense:
                    values[reference[4:]] = sensed(state, cell.sense[pin], mask)
                else:
                    register_inputs[(name, pin)] = reference
    for name, master, connections in cells_out:
        cell = cells[master]
        if cell.kind == "logic":
            inputs = dict(connections)
            for pin, reference in connections:
                if pin in cell.outputs:
                    function, variables = cell.outputs[pin]
                    values[reference[4:]] = function(mask, *[value(inputs[variable]) for variable in variables])
    wrong = []
    for label, net, old_net, target in checks:
        expected = None if net is None else new_values[net]
        if target is None:
            actual = None if old_net is None else old_values[old_net]
        elif isinstance(target, tuple):
            actual = value(register_inputs[target]) if target in register_inputs else None
        else:
            actual = value(reconnects[target][2])
        if expected != actual:
            wrong.append(label)
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Write the functional ECO that turns a routed netlist into a new one.")
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--edits", required=True, help="Tcl variables for the layout flow")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--words", type=int, default=1024, help="simulation bits per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-limit", type=int, default=22,
                        help="largest number of sources whose values are all tried to prove a match")
    parser.add_argument("--prefix", default="eco1", help="prefix of new cell and net names")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-outputs", default="scan_out",
                        help="output ports driven by the scan chains in OLD, comma separated")
    args = parser.parse_args()
    started = time.time()
    try:
        run(args)
    except EcoError as error:
        print(f"eco_patch: FAIL {error}", flush=True)
        return 1
    say(f"done in {time.time() - started:.1f} s")
    return 0


def run(args):
    if args.words < 64:
        raise EcoError("--words must be at least 64")
    if args.exhaustive_limit < 0:
        raise EcoError("--exhaustive-limit must not be negative")
    width = args.words

    # Read the libraries and both netlists
    say(f"reading {len(args.lib)} Liberty files")
    cells = read_liberty(args.lib)
    kinds = Counter(cell.kind for cell in cells.values())
    say(f"{len(cells)} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    say(f"reading OLD {args.old}")
    old = Design(parse_verilog(args.old, "OLD"), cells)
    say(f"reading NEW {args.new}")
    new = Design(parse_verilog(args.new, "NEW"), cells)
    for design in (old, new):
        say(f"{design.label}: {len(design.instances)} cells, {len(design.registers)} registers and latches, "
            f"{len(design.gates)} clock gates, {len(design.macros)} macros, {len(design.logic)} logic cells"
            + (f", {sum(design.unknown.values())} unconnected cells without Liberty" if design.unknown else ""))
    if old.netlist.module != new.netlist.module:
        raise EcoError(f"OLD is module {old.netlist.module}, NEW is {new.netlist.module}")

    # Match ports, macros, clock gates and registers
    old_ports, new_ports = old.netlist.ports, new.netlist.ports
    added = sorted(set(new_ports) - set(old_ports), key=natural)
    removed = sorted(set(old_ports) - set(new_ports), key=natural)
    if added:
        raise EcoError(f"NEW adds {len(added)} ports, first {added[0]}")
    if removed:
        raise EcoError(f"NEW drops {len(removed)} ports, first {removed[0]}")
    turned = [port for port in new_ports if new_ports[port] != old_ports[port]]
    if turned:
        raise EcoError(f"port {turned[0]} changes direction")
    for kind, old_table, new_table in (("macro", old.macros, new.macros), ("clock gate", old.gates, new.gates)):
        extra = sorted(set(new_table) - set(old_table), key=natural)
        if extra:
            raise EcoError(f"NEW adds {len(extra)} {kind}s, first {extra[0]}")
        lost = sorted(set(old_table) - set(new_table), key=natural)
        if lost:
            raise EcoError(f"NEW drops {len(lost)} {kind}s, first {lost[0]}")
    pairs = pair_registers(old, new)
    new_registers = sorted((name for name in new.registers if name not in pairs), key=natural)
    loose = sum(1 for name, match in pairs.items() if name != match)
    say(f"{len(pairs)} registers in both netlists ({loose} matched without their suffix), {len(new_registers)} only in NEW")
    for name in new_registers:
        if new.instances[new.registers[name]][1].kind == "latch":
            say(f"NEW adds latch {name}")

    # Simulate both netlists with the same words
    say(f"simulating with {width} bits, seed {args.seed}")
    keys_old = {name: name for name in old.registers}
    keys_old.update({match: name for name, match in pairs.items()})
    sources = (old.sources(keys_old), new.sources({name: name for name in new.registers}))
    orders = (old.order(), new.order())
    old_values = simulate(old, sources[0], args.seed, width, orders[0])
    new_values = simulate(new, sources[1], args.seed, width, orders[1])
    numbers = {}
    old_support = supports(old, sources[0], orders[0], numbers)
    new_support = supports(new, sources[1], orders[1], numbers)
    fresh = frozenset(numbers[f"register:{name}"] for name in new_registers)

    # Classify the endpoints
    # An endpoint stays only if its signature and the sources it reads are both those of OLD. The scan
    # outputs are left alone, because the scan stitching drives them in OLD and synthesis ties them off.
    scan_outputs = {name.strip() for name in args.scan_outputs.split(",") if name.strip()}
    status = Counter()
    reasons = Counter()
    changed = []
    created = []
    checks = []
    register_state = {}
    weak_equal = 0
    skipped = 0
    for kind, owner, pin, net, match in endpoints(new, pairs):
        if kind == "port" and re.sub(r"\[\d+\]$", "", pin) in scan_outputs:
            skipped += 1
            continue
        label = pin if kind == "port" else f"{owner}/{pin}"
        if kind == "register" and match is None:
            created.append(label)
            checks.append((label, net, None, (owner, pin)))
            status["new"] += 1
            register_state[owner] = "new"
            continue
        new_cell = new.instances[new.registers[owner]][1] if kind == "register" else None
        old_net, old_pin = old_endpoint(old, kind, match, pin, new_cell)
        if net is None and old_net is None:
            reason = None
        elif net is None or old_net is None:
            raise EcoError(f"{label} is connected in one netlist only")
        elif new_values[net] != old_values[old_net]:
            reason = "signature differs"
        elif not new_support[net].isdisjoint(fresh):
            reason = "reads a new register"
        elif new_support[net] != old_support[old_net]:
            reason = "reads other sources"
        else:
            reason = None
        if reason is None:
            checks.append((label, net, old_net, None))
            status["unchanged"] += 1
            if net is not None and weak(new_values[net], width):
                weak_equal += 1
            if kind == "register":
                register_state.setdefault(owner, "unchanged")
            continue
        status["changed"] += 1
        reasons[reason] += 1
        checks.append((label, net, old_net, len(changed)))
        changed.append((kind, owner, pin, net, label, match, old_pin, reason))
        if kind == "register":
            register_state[owner] = "changed"
    registers = Counter(register_state.values())
    say(f"endpoints: {status['unchanged']} unchanged, {status['changed']} changed, {status['new']} new"
        + (f", {skipped} scan outputs left to the scan chains" if skipped else ""))
    say(f"registers: {registers['unchanged']} unchanged, {registers['changed']} changed, {registers['new']} new")

    # Build the patch cones
    keys = {number: key for key, number in numbers.items()}
    patch = Patch(args, old, new, (old_values, new_values), (old_support, new_support), sources, keys, width, fresh,
                  cells)
    clocks = []
    register_entries = []
    for name in new_registers:
        cell, pins = new.instances[new.registers[name]][1:]
        outputs = []
        for pin_name in cell.sense:
            if pin_name in pins:
                reference = patch.new_net()
                patch.new_outputs[pins[pin_name]] = reference
                outputs.append((pin_name, reference))
        register_entries.append((name, cell, pins, outputs))
        clock_pin = next((pin for pin in sorted(cell.clock_pins) if pin in pins), None)
        clocks.append((name, clock_root(new, pins[clock_pin]) if clock_pin else "?"))
    register_cells = []
    for name, cell, pins, outputs in register_entries:
        inputs = [(pin, patch.resolve(pins[pin])) for pin in cell.inputs if pin not in cell.clock_pins and pin in pins]
        register_cells.append((name, cell.name, inputs + outputs))
    reconnects = []
    for kind, owner, pin, net, label, match, old_pin, reason in changed:
        reference = patch.resolve(net)
        reconnects.append(("PORT", pin, reference) if kind == "port" else (match, old_pin, reference))
    cells_out = patch.entries + register_cells
    copied = sum(patch.copied_masters.values())
    say(f"patch: {copied} cells copied, {patch.inverters} inverters, {len(register_entries)} registers, "
        f"{len(patch.reused)} OLD nets reused, {len(patch.new_nets)} new nets")
    proofs = patch.proofs
    largest = "none" if patch.largest_proof is None else f"{patch.largest_proof} sources"
    say(f"matches: {proofs['weak'] + proofs['strong']} proved over all values ({proofs['weak']} weak, "
        f"{proofs['strong']} strong, largest {largest}, {patch.proof_time:.2f} s), {proofs['signature']} on "
        f"signatures alone, {proofs['disproved']} OLD nets disproved")

    # Check the patch under a second seed
    check_seed = args.seed + 1
    wrong = check_patch(old, new, sources, orders, check_seed, width, cells, cells_out, reconnects, checks)
    if wrong:
        raise EcoError(f"the patched OLD differs from NEW at {len(wrong)} endpoints under seed {check_seed}, "
                       f"first {wrong[0]}")
    say(f"the patched OLD matches NEW at all {len(checks)} endpoints under seed {check_seed}")

    # Write the edits
    lines = [f"# ECO from {args.new} onto {args.old}"]
    lines.append("set eco_nets {" + " ".join(tcl_word(name) for name in patch.new_nets) + "}")
    words = []
    for name, master, connections in cells_out:
        pins = " ".join(f"{tcl_word(pin)} {tcl_word(reference)}" for pin, reference in connections)
        words.append(f"{{{tcl_word(name)} {tcl_word(master)} {{{pins}}}}}")
    lines.append("set eco_cells {\n  " + "\n  ".join(words) + "\n}" if words else "set eco_cells {}")
    words = [f"{{{tcl_word(name)} {tcl_word(root)}}}" for name, root in clocks]
    lines.append("set eco_clocks {\n  " + "\n  ".join(words) + "\n}" if words else "set eco_clocks {}")
    words = [f"{{{tcl_word(owner)} {tcl_word(pin)} {tcl_word(reference)}}}" for owner, pin, reference in reconnects]
    lines.append("set eco_reconnect {\n  " + "\n  ".join(words) + "\n}" if words else "set eco_reconnect {}")
    lines.append("set eco_changed {" + " ".join(tcl_word(item[4]) for item in changed) + "}")
    lines.append("set eco_new_registers {" + " ".join(tcl_word(name) for name in new_registers) + "}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.edits}")

    # Write the report
    report = [
        "ECO patch report",
        "",
        f"OLD netlist: {args.old}",
        f"NEW netlist: {args.new}",
        f"Simulation: {width} bits, seed {args.seed}, check under seed {check_seed}.",
        f"A signature with fewer than {weak_limit(width)} ones or zeros is weak and reused only when proved.",
        f"A match is proved over all values of its sources where it reads at most {args.exhaustive_limit} of them.",
        "",
        f"Registers new: {registers['new']}",
        f"Registers changed: {registers['changed']}",
        f"Registers unchanged: {registers['unchanged']}",
        f"Endpoints: {sum(status.values())}",
        f"Endpoints new: {status['new']}",
        f"Endpoints changed: {status['changed']}",
    ]
    report += [f"  {reason}: {count}" for reason, count in sorted(reasons.items())]
    report += [
        f"Endpoints unchanged: {status['unchanged']}",
        f"Endpoints unchanged on a weak signature: {weak_equal}",
        f"Scan outputs left out: {skipped}",
        f"Cells copied: {copied}",
    ]
    report += [f"  {master}: {count}" for master, count in sorted(patch.copied_masters.items())]
    report += [
        f"Cells copied for a net that reads a new register: {patch.reasons['reads a new register']}",
        f"Cells copied for a net with a weak signature: {patch.reasons['weak']}",
        f"Cells copied for a net with no equal in OLD: {patch.reasons['no equal']}",
    ]
    report += [
        f"Matches proved over all values: {proofs['weak'] + proofs['strong']}",
        f"  weak signature: {proofs['weak']}",
        f"  strong signature: {proofs['strong']}",
        f"Matches on signatures alone: {proofs['signature']}",
        f"OLD nets of equal signature disproved over all values: {proofs['disproved']}",
        f"Largest support proved: {largest}",
        f"Time in proofs: {patch.proof_time:.2f} s",
        f"OLD nets of equal signature refused for their sources: {patch.reasons['support']}",
        f"Inverters added: {patch.inverters}",
        f"Registers added: {len(register_entries)}",
        f"Nets reused: {len(patch.reused)}",
        f"Nets new: {len(patch.new_nets)}",
        f"OLD clock nets kept out of reuse: {patch.clock_count}",
        f"Endpoints of the patched OLD equal to NEW under seed {check_seed}: {len(checks)} of {len(checks)}",
        "",
        "New endpoints:",
    ]
    report += [f"  {label}" for label in created] or ["  none"]
    report += ["", "Changed endpoints:"]
    report += [f"  {item[4]} -> {reference[2]} ({item[7]})" for item, reference in zip(changed, reconnects)] or ["  none"]
    report += ["", "New register clocks:"]
    report += [f"  {name} <- {root}" for name, root in clocks] or ["  none"]
    report += ["", "Reused OLD nets (OLD net <- NEW net):"]
    for name in sorted(patch.reused, key=natural):
        for new_name, sense in patch.reused[name]:
            report.append(f"  {name} <- {new_name}" + (" (inverted)" if sense == "inverted" else ""))
    if not patch.reused:
        report.append("  none")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"wrote {args.report}")


if __name__ == "__main__":
    sys.exit(main())
