#!/usr/bin/env python3
"""Registers whose next state changed between two netlists, and the new
fan-in of those registers mapped onto the spare cells of the routed layout."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict


class EcoError(Exception):
    pass


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.sequential = False

    @property
    def is_flop(self):
        return self.state is not None and self.state[0] == "ff"


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_tree(text):
    """A Liberty function as a tree of and, or, xor, not, var and const."""
    tokens = []
    position = 0
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise EcoError(f"cannot read the function {text!r}")
            break
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise EcoError(f"cannot read the function {text!r}")
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token in ("*", "&", "+", "|", "^", ")", "'"):
            raise EcoError(f"cannot read the function {text!r}")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Juxtaposed terms are ANDed too.
    def chain(kind, part, operators):
        terms = [part()]
        while peek() is not None and (peek() in operators or (kind == "and" and peek() not in ("+", "|", "^", ")"))):
            if peek() in operators:
                take()
            terms.append(part())
        return terms[0] if len(terms) == 1 else (kind, terms)

    def conjunction():
        return chain("and", primary, ("*", "&"))

    def exclusive():
        return chain("xor", conjunction, ("^",))

    def disjunction():
        return chain("or", exclusive, ("+", "|"))

    tree = disjunction()
    if index != len(tokens):
        raise EcoError(f"cannot read the function {text!r}")
    return tree


def python_expression(node, names):
    """A tree as a Python expression over ints, NOT taken as XOR with m."""
    kind = node[0]
    if kind == "var":
        if node[1] not in names:
            names.append(node[1])
        return f"v{names.index(node[1])}"
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return f"(m ^ {python_expression(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(term, names) for term in node[1]) + ")"


class Function:
    def __init__(self, text):
        self.text = text
        self.tree = parse_tree(text)
        self.names = []
        body = python_expression(self.tree, self.names)
        arguments = "".join(f", v{i}" for i in range(len(self.names)))
        self.evaluate = eval(f"lambda m{arguments}: {body}")


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            group = None
            depth = 0
            cell_depth = pin_depth = group_depth = -1
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
                if match and cell is None:
                    name = match.group(1)
                    if wanted is None or name in wanted:
                        cell = LibCell(name)
                        cells[name] = cell
                        cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                    if match and pin is None and depth == cell_depth + 1:
                        pin = {"name": match.group(2), "direction": None, "function": None, "bus": match.group(1) == "bus"}
                        pin_depth = depth
                    match = re.match(r"(ff|latch|statetable)\s*\(([^)]*)\)\s*\{", stripped)
                    if match and depth == cell_depth + 1:
                        group = {"kind": match.group(1), "vars": [v.strip().strip('"') for v in match.group(2).split(",")]}
                        group_depth = depth
                        cell.sequential = True
                    match = re.match(r"(direction|function|next_state|clocked_on|data_in|enable)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.groups()
                        if pin is not None and depth == pin_depth + 1 and key in ("direction", "function"):
                            pin[key] = value.strip()
                        elif group is not None and depth == group_depth + 1:
                            group[key] = value.strip()
                    if re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell.sequential = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                    elif pin["direction"] in ("output", "inout"):
                        cell.outputs[pin["name"]] = pin["function"]
                    pin = None
                if group is not None and depth <= group_depth:
                    if group["kind"] in ("ff", "latch"):
                        cell.state = (group["kind"], group["vars"], group.get("next_state") or group.get("data_in"))
                    group = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        for pin, text in list(cell.outputs.items()):
            cell.outputs[pin] = Function(text) if text else None
        if cell.state:
            kind, variables, text = cell.state
            cell.state = (kind, variables, Function(text))
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.X | re.S)


class Instance:
    __slots__ = ("name", "cell", "pins", "index")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.read(path, top)

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        tokens = [(match.lastgroup, match.group()) for match in VERILOG_TOKEN.finditer(text)
                  if match.lastgroup not in ("space", "comment")]
        position = 0
        in_top = False
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "name" and value == "module":
                name = tokens[position + 1][1].lstrip("\\")
                in_top = name == top
                while tokens[position][1] != ";":
                    position += 1
                position += 1
                continue
            if kind == "name" and value == "endmodule":
                in_top = False
                position += 1
                continue
            if not in_top:
                position += 1
                continue
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = (high, low)
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        name = tokens[position][1].lstrip("\\")
                        if width:
                            self.buses[name] = width
                        if value != "wire":
                            self.ports[name] = value
                    position += 1
                position += 1
                continue
            if kind in ("name", "escaped") and value == "assign":
                raise EcoError(f"{path}: assign statements are not read")
            if kind in ("name", "escaped"):
                cell = value
                name = tokens[position + 1][1].lstrip("\\")
                position += 2
                if tokens[position][1] != "(":
                    raise EcoError(f"{path}: cannot read instance {name}")
                position += 1
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    if tokens[position][1] != ".":
                        raise EcoError(f"{path}: {name} has positional connections")
                    pin = tokens[position + 1][1]
                    position += 3
                    bits = []
                    depth = 0
                    expression = []
                    while True:
                        token = tokens[position][1]
                        if token == "(":
                            depth += 1
                        if token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        expression.append(tokens[position])
                        position += 1
                    position += 1
                    bits = self.expand(expression)
                    if bits:
                        pins[pin] = bits
                position += 1
                if tokens[position][1] != ";":
                    raise EcoError(f"{path}: no ; after instance {name}")
                position += 1
                self.instances.append(Instance(name, cell, pins))
                continue
            position += 1

    def expand(self, expression):
        values = [value for kind, value in expression if value not in ("{", "}", ",")]
        kinds = [kind for kind, value in expression if value not in ("{", "}", ",")]
        bits = []
        index = 0
        while index < len(values):
            value, kind = values[index], kinds[index]
            if kind == "number":
                match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-F_]+)", value)
                if not match:
                    raise EcoError(f"{self.path}: cannot read the constant {value}")
                width = int(match.group(1) or 32)
                number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
                bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(width)))
                index += 1
                continue
            name = value.lstrip("\\")
            if index + 1 < len(values) and values[index + 1] == "[":
                if index + 3 < len(values) and values[index + 3] == ":":
                    high, low = int(values[index + 2]), int(values[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{values[index + 2]}]")
                    index += 4
                continue
            if kind == "name" and name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name if kind == "name" else value[1:])
            index += 1
        return bits

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# Bit-parallel simulation

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def random_word(seed, key, width):
    digest = hashlib.shake_256(f"{seed}/{key}".encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


class Model:
    """A flat netlist as combinational logic between sources: input ports,
    register states, other sequential outputs and macro outputs."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.cells = cells
        self.instances = {instance.name: instance for instance in netlist.instances}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.logic = []
        self.flops = {}
        self.holders = []
        # Fill and taps carry no pins in the netlist and have no Liberty model.
        missing = sorted({i.cell for i in netlist.instances if i.cell not in cells and i.pins})
        if missing:
            raise EcoError(f"{netlist.path}: no Liberty model of {', '.join(missing)}")
        for port in netlist.port_bits("input"):
            self.driver[port] = ("port", port)
        for instance in netlist.instances:
            if instance.cell not in cells:
                continue
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                base = pin
                for offset, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if base in cell.outputs or (name.split("[")[0] in cell.outputs):
                        if net in self.driver and not net.startswith("1'b"):
                            raise EcoError(f"{netlist.path}: net {net} has several drivers")
                        self.driver[net] = (instance.name, name)
                    else:
                        self.sinks[net].append((instance.name, name))
            if not cell.outputs:
                continue
            if cell.is_flop:
                key = register_name(instance.name)
                if key in self.flops:
                    raise EcoError(f"{netlist.path}: two flops named {key}")
                self.flops[key] = instance
            elif cell.sequential or any(function is None for function in cell.outputs.values()):
                self.holders.append(instance)
            else:
                self.logic.append(instance)
        self.gate_names = {instance.name for instance in self.logic}

    def pin_net(self, instance, pin):
        if pin in instance.pins:
            bits = instance.pins[pin]
            return bits[0] if len(bits) == 1 else None
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return None

    def order(self):
        """Gates in an order in which every input is known before its gate."""
        waiting = {}
        users = defaultdict(list)
        ready = []
        for instance in self.logic:
            inputs = {self.pin_net(instance, pin) for pin in self.cells[instance.cell].inputs}
            inputs = {net for net in inputs if net is not None and self.driver.get(net, ("",))[0] in self.gate_names}
            waiting[instance.name] = len(inputs)
            for net in inputs:
                users[net].append(instance)
            if not inputs:
                ready.append(instance)
        ordered = []
        while ready:
            instance = ready.pop()
            ordered.append(instance)
            for pin in self.cells[instance.cell].outputs:
                net = self.pin_net(instance, pin)
                for user in users.get(net, ()):
                    waiting[user.name] -= 1
                    if waiting[user.name] == 0:
                        ready.append(user)
        if len(ordered) != len(self.logic):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.netlist.path}: combinational loop through {len(looped)} gates, such as {looped[0]}")
        return ordered

    def simulate(self, seed, width, hold):
        mask = (1 << width) - 1
        self.mask = mask
        values = {"1'b0": 0, "1'b1": mask}
        self.free = set()
        for port in self.netlist.port_bits("input"):
            values[port] = (mask if hold[port] else 0) if port in hold else random_word(seed, f"port {port}", width)
        for key, instance in self.flops.items():
            cell = self.cells[instance.cell]
            state = random_word(seed, f"register {key}", width) ^ (mask if self.polarity(instance) else 0)
            variables = {cell.state[1][0]: state, cell.state[1][1]: state ^ mask}
            for pin, function in cell.outputs.items():
                net = self.pin_net(instance, pin)
                if net is not None:
                    values[net] = function.evaluate(mask, *(variables[name] for name in function.names))
        for instance in self.holders:
            for pin in self.cells[instance.cell].outputs:
                bits = instance.pins.get(pin, [])
                for offset, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    values[net] = random_word(seed, f"output {instance.name}/{name}", width)
        self.values = values
        self.order_cache = self.order()
        for instance in self.order_cache:
            cell = self.cells[instance.cell]
            arguments = {}
            for pin in cell.inputs:
                arguments[pin] = self.value(self.pin_net(instance, pin), seed, width)
            for pin, function in cell.outputs.items():
                net = self.pin_net(instance, pin)
                if net is not None:
                    values[net] = function.evaluate(mask, *(arguments[name] for name in function.names))
        return values

    def value(self, net, seed, width):
        if net is None:
            return 0
        if net not in self.values:
            self.free.add(net)
            self.values[net] = random_word(seed, f"undriven {self.label} {net}", width)
        return self.values[net]

    def polarity(self, instance):
        """1 when the flop's first state variable holds the inverse of its data."""
        cell = self.cells[instance.cell]
        function = cell.state[2]
        arguments = [1 if name == "D" else 0 for name in function.names]
        return 1 - (function.evaluate(1, *arguments) & 1)

    def next_state(self, key, seed, width):
        """Next state of a register as the RTL holds it, and its data function."""
        instance = self.flops[key]
        cell = self.cells[instance.cell]
        function = cell.state[2]
        flip = self.mask if self.polarity(instance) else 0
        arguments = {pin: self.value(self.pin_net(instance, pin), seed, width) for pin in function.names}
        result = function.evaluate(self.mask, *(arguments[name] for name in function.names)) ^ flip
        arguments["D"] = 0
        low = function.evaluate(self.mask, *(arguments[name] for name in function.names)) ^ flip
        arguments["D"] = self.mask
        high = function.evaluate(self.mask, *(arguments[name] for name in function.names)) ^ flip
        return result, low, high


# Placement

def read_placement(path):
    """Cell origins in um from a DEF's COMPONENTS, by netlist name."""
    places = {}
    scale = 1000.0
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not places:
        raise EcoError(f"{path}: no placed components")
    return places


def via_layers(tech_lef, def_file):
    """Layers of each via, from the technology LEF and the DEF's VIAS."""
    layers = defaultdict(set)
    via = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
            elif via and words[:1] == ["LAYER"]:
                layers[via].add(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                    layers[name].update(found.groups() if found else re.findall(r"\+ RECT (\S+)", line))
    return layers


def wired_layers(def_file, vias):
    """Layers that each net's routing of the DEF touches, vias on all of theirs."""
    layers = defaultdict(set)
    net = None
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            for layer, tail in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)([^\n]*?)(?=\sNEW\s|$)", line):
                layers[net].add(layer)
                via = re.search(r"\)\s+(\w+)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*;?\s*$", tail)
                if via and via.group(1) in vias:
                    layers[net].update(vias[via.group(1)])
    return layers


def def_name(name, netlist):
    """A netlist name as the DEF and the database write it: brackets of an
    escaped name are escaped, those of a bus bit are not."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match and match.group(1) in netlist.buses:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Patch search

class Patch:
    def __init__(self):
        self.connections = []
        self.spares = []
        self.new_nets = []
        self.rewires = []
        self.d_pins = []

    def connect(self, instance, pin, old, new):
        self.connections.append({"instance": instance, "pin": pin, "from": old, "to": new})


class Mapper:
    def __init__(self, before, after, changed, places, spare_prefix, net_prefix, seed, width, frozen):
        self.frozen = frozen
        self.before = before
        self.after = after
        self.changed = changed
        self.places = places
        self.spare_prefix = spare_prefix
        self.net_prefix = net_prefix
        self.seed = seed
        self.width = width
        self.mask = before.mask
        self.patch = Patch()
        self.targets = {}
        for key in changed:
            new, _, _ = after.next_state(key, seed, width)
            _, low, high = before.next_state(key, seed, width)
            if low ^ high != self.mask:
                raise EcoError(f"{key}: its D pin does not set the next state with the scan enable held")
            self.targets[key] = new ^ low
        self.by_value = defaultdict(list)
        for net, value in before.values.items():
            if not net.startswith("1'b"):
                self.by_value[value].append(net)

    def location(self, instance):
        if instance not in self.places:
            raise EcoError(f"{instance} is not placed in the DEF")
        return self.places[instance]

    def net_location(self, net):
        driver = self.before.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.location(driver[0])

    # Exclusive fan-in: gates whose every load is a changed register's D
    # pin or another such gate, so that a change there reaches no other
    # register.
    def exclusive_cone(self):
        model = self.before
        gate_names = model.gate_names
        candidates = set()
        frontier = [model.pin_net(model.flops[key], "D") for key in self.changed]
        depth = 0
        while frontier and depth < 16:
            following = []
            for net in frontier:
                driver = model.driver.get(net)
                if driver and driver[0] in gate_names and driver[0] not in candidates:
                    candidates.add(driver[0])
                    instance = model.instances[driver[0]]
                    following.extend(model.pin_net(instance, pin) for pin in model.cells[instance.cell].inputs)
            frontier = [net for net in following if net]
            depth += 1
        d_pins = {(model.flops[key].name, "D") for key in self.changed}
        exclusive = set(candidates)
        changed = True
        while changed:
            changed = False
            for name in list(exclusive):
                instance = model.instances[name]
                for pin in model.cells[instance.cell].outputs:
                    net = model.pin_net(instance, pin)
                    for sink in model.sinks.get(net, []) if net else []:
                        if sink not in d_pins and sink[0] not in exclusive:
                            exclusive.discard(name)
                            changed = True
                            break
                    if name not in exclusive:
                        break
        order = [instance for instance in model.order_cache if instance.name in exclusive]
        self.cone_names = exclusive
        return order

    def cone_values(self, order, override):
        """D values of the changed registers with some gate pins moved to other nets."""
        model = self.before
        local = {}

        def value(net):
            return local[net] if net in local else model.values[net]

        for instance in order:
            cell = model.cells[instance.cell]
            arguments = {}
            for pin in cell.inputs:
                net = override.get((instance.name, pin), model.pin_net(instance, pin))
                arguments[pin] = value(net) if net else 0
            for pin, function in cell.outputs.items():
                net = model.pin_net(instance, pin)
                if net:
                    local[net] = function.evaluate(self.mask, *(arguments[name] for name in function.names))
        return {key: value(model.pin_net(model.flops[key], "D")) for key in self.changed}

    def reused_nets(self, excluded):
        """Nets of the layout that compute a signal of the new fan-in, either way up."""
        model = self.after
        wanted = set()
        frontier = [model.pin_net(model.flops[key], "D") for key in self.changed]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            wanted.add(model.values[net])
            driver = model.driver.get(net)
            if driver and driver[0] in model.gate_names:
                instance = model.instances[driver[0]]
                frontier.extend(model.pin_net(instance, pin) for pin in model.cells[instance.cell].inputs)
        nets = {}
        for value in wanted:
            for polarity, signature in ((0, value), (1, value ^ self.mask)):
                for net in self.by_value.get(signature, []):
                    if net not in excluded and not self.spare_driven(net):
                        nets[net] = polarity
        return nets, len(seen)

    def spare_driven(self, net):
        driver = self.before.driver.get(net)
        return driver is not None and driver[0].startswith(self.spare_prefix)

    def rewire(self, order, pool):
        """Single pin moves inside the exclusive fan-in, taken greedily while
        each one sets more registers right and none wrong."""
        model = self.before
        override = {}
        current = self.cone_values(order, override)
        while True:
            right = {key for key in self.changed if current[key] == self.targets[key]}
            if len(right) == len(self.changed):
                break
            best = None
            for instance in order:
                cell = model.cells[instance.cell]
                here = self.location(instance.name)
                for pin in cell.inputs:
                    if (instance.name, pin) in override:
                        continue
                    old = model.pin_net(instance, pin)
                    if old in self.frozen:
                        continue
                    for net in pool:
                        if net == old or net in self.frozen:
                            continue
                        trial = dict(override)
                        trial[(instance.name, pin)] = net
                        values = self.cone_values(order, trial)
                        now = {key for key in self.changed if values[key] == self.targets[key]}
                        if not right <= now or len(now) == len(right):
                            continue
                        where = self.net_location(net)
                        reach = distance(here, where) if where else 0.0
                        score = (-len(now), reach)
                        if best is None or score < best[0]:
                            best = (score, instance.name, pin, old, net, values, reach)
            if best is None:
                break
            _, name, pin, old, net, values, reach = best
            override[(name, pin)] = net
            current = values
            self.patch.rewires.append({"instance": name, "pin": pin, "from": old, "to": net,
                                       "distance_um": round(reach, 2)})
            self.patch.connect(name, pin, old, net)
        return {key for key in self.changed if current[key] == self.targets[key]}

    # Mapping onto spare cells
    # The new fan-in is rebuilt from the new netlist's gates, each taken
    # apart into two-input gates of the spare kinds. A signal that the
    # layout already has, either way up, is used as it is.
    def map_registers(self, keys, excluded, nearby):
        self.gates = []
        self.made = {}
        self.excluded = excluded
        for key in sorted(keys):
            net = self.after.pin_net(self.after.flops[key], "D")
            signal = self.single_gate(key, nearby)
            if signal is None:
                signal, _ = self.build(net, 0)
            instance, pin = self.d_input(key)
            old = self.before.pin_net(instance, pin)
            if old in self.frozen:
                raise EcoError(f"the net {old} ahead of {key} is wired on a frozen layer")
            self.patch.d_pins.append({"register": key, "instance": instance.name, "pin": pin,
                                      "from": old, "to": signal})
        return self.gates

    def d_input(self, key):
        """The pin that the new fan-in drives: the D pin, or the input of the
        buffers between D and the old fan-in, so that hold buffers stay."""
        model = self.before
        instance, pin = model.flops[key], "D"
        while True:
            net = model.pin_net(instance, pin)
            driver = model.driver.get(net)
            if not driver or driver[0] not in self.cone_names or len(model.sinks[net]) != 1:
                return instance, pin
            buffer = model.instances[driver[0]]
            cell = model.cells[buffer.cell]
            function = cell.outputs[driver[1]]
            if len(cell.inputs) != 1 or function.names != cell.inputs or function.text.strip("() ") != cell.inputs[0]:
                return instance, pin
            instance, pin = buffer, cell.inputs[0]

    # One gate of a spare kind, with an inverter on an input at most, over
    # signals that the layout already has. Fewest cells first, then the
    # shortest reach from the register to the inputs' drivers.
    def single_gate(self, key, nearby):
        mask = self.mask
        target = self.targets[key]
        here = self.location(self.before.flops[key].name)
        literals = []
        for net in nearby:
            if net in self.frozen:
                continue
            value = self.before.values[net]
            where = self.net_location(net)
            reach = distance(here, where) if where else 0.0
            literals.append((net, value, 0, reach))
            literals.append((("inv", net), value ^ mask, 1, reach))
        found = self.existing(target)
        if found is not None:
            return found
        best = None
        two = {"and2": lambda a, b: a & b, "nand2": lambda a, b: (a & b) ^ mask,
               "nor2": lambda a, b: (a | b) ^ mask, "xor2": lambda a, b: a ^ b}
        three = {"ao21": lambda a, b, c: (a & b) | c, "oa21": lambda a, b, c: (a | b) & c}
        # An AND-like gate needs inputs that cover the target, an OR-like one
        # inputs inside it, which prunes the triples.
        covering = [l for l in literals if l[1] & target == target]
        inside = [l for l in literals if l[1] & ~target & mask == 0 and l[1]]
        for kind, function in two.items():
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    a, b = literals[first], literals[second]
                    if a[2] + b[2] > 1 or function(a[1], b[1]) != target:
                        continue
                    score = (1 + a[2] + b[2], a[3] + b[3])
                    if best is None or score < best[0]:
                        best = (score, kind, [a, b])
        for c in inside:
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    a, b = literals[first], literals[second]
                    if a[2] + b[2] + c[2] > 1 or three["ao21"](a[1], b[1], c[1]) != target:
                        continue
                    score = (1 + a[2] + b[2] + c[2], a[3] + b[3] + c[3])
                    if best is None or score < best[0]:
                        best = (score, "ao21", [a, b, c])
        for c in covering:
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    a, b = literals[first], literals[second]
                    if a[2] + b[2] + c[2] > 1 or three["oa21"](a[1], b[1], c[1]) != target:
                        continue
                    score = (1 + a[2] + b[2] + c[2], a[3] + b[3] + c[3])
                    if best is None or score < best[0]:
                        best = (score, "oa21", [a, b, c])
        if best is None or best[0][0] > 1:
            second = self.two_gates(target, literals)
            if second is not None and (best is None or second[0] < best[0]):
                _, kind, first_kind, first_inputs, other = second
                inner = self.emit_gate(first_kind, first_inputs)
                return self.gate(kind, [inner, self.literal(other)])[0]
        if best is None:
            return None
        _, kind, chosen = best
        return self.emit_gate(kind, chosen)[0]

    def literal(self, literal):
        signal, value, cost, _ = literal
        if cost:
            return self.gate("inv", [(signal[1], value ^ self.mask)])
        return signal, value

    def emit_gate(self, kind, chosen):
        return self.gate(kind, [self.literal(literal) for literal in chosen])

    # Two gates: a last two-input gate over one signal of the layout and the
    # output of a first gate, which only has to match where the last gate
    # lets it through. Candidates are screened on the first 1024 patterns.
    def two_gates(self, target, literals):
        mask = self.mask
        screen = (1 << 1024) - 1
        plain = [literal for literal in literals if not literal[2]]
        wants = []
        for other in literals:
            value = other[1]
            if value & target == target:
                wants.append(("and2", other, target, value))
            if value & (target ^ mask) == target ^ mask:
                wants.append(("nand2", other, target ^ mask, value))
            if value & target == 0:
                wants.append(("nor2", other, target ^ mask, value ^ mask))
        if not wants:
            return None
        short = [(kind, other, want & screen, care & screen, want, care) for kind, other, want, care in wants]
        functions = {"and2": lambda a, b: a & b, "nand2": lambda a, b: (a & b) ^ mask,
                     "nor2": lambda a, b: (a | b) ^ mask, "xor2": lambda a, b: a ^ b}
        best = None

        def consider(value, kind, inputs):
            nonlocal best
            low = value & screen
            for last, other, want_low, care_low, want, care in short:
                if (low ^ want_low) & care_low or (value ^ want) & care:
                    continue
                cost = 2 + sum(literal[2] for literal in inputs) + other[2]
                if cost > 2 + 1:
                    continue
                score = (cost, sum(literal[3] for literal in inputs) + other[3])
                if best is None or score < best[0]:
                    best = (score, last, kind, inputs, other)

        for first in range(len(plain)):
            for second in range(first + 1, len(plain)):
                a, b = plain[first], plain[second]
                for kind, function in functions.items():
                    consider(function(a[1], b[1]), kind, [a, b])
        for a in plain:
            for b in plain:
                if b[0] <= a[0]:
                    continue
                both = a[1] & b[1]
                either = a[1] | b[1]
                for c in plain:
                    if c[0] in (a[0], b[0]):
                        continue
                    consider(both | c[1], "ao21", [a, b, c])
                    consider(either & c[1], "oa21", [a, b, c])
        return best

    def existing(self, value):
        nets = [net for net in self.by_value.get(value, [])
                if net not in self.excluded and net not in self.frozen and not self.spare_driven(net)]
        if value in self.made:
            return self.made[value]
        return nets[0] if nets else None

    def gate(self, kind, inputs):
        values = [value for _, value in inputs]
        mask = self.mask
        function = {
            "inv": lambda a: a ^ mask,
            "nand2": lambda a, b: (a & b) ^ mask,
            "nor2": lambda a, b: (a | b) ^ mask,
            "and2": lambda a, b: a & b,
            "xor2": lambda a, b: a ^ b,
            "ao21": lambda a, b, c: (a & b) | c,
            "oa21": lambda a, b, c: (a | b) & c,
        }[kind]
        value = function(*values)
        found = self.existing(value)
        if found is not None:
            return found, value
        signal = f"{self.net_prefix}_{len(self.gates)}"
        self.gates.append({"kind": kind, "inputs": [name for name, _ in inputs], "output": signal})
        self.made[value] = signal
        return signal, value

    def build(self, net, depth):
        if depth > 32:
            raise EcoError(f"the new fan-in of {net} is too deep to map")
        value = self.after.values[net]
        found = self.existing(value)
        if found is not None:
            return found, value
        found = self.existing(value ^ self.mask)
        if found is not None:
            return self.gate("inv", [(found, value ^ self.mask)])
        driver = self.after.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in self.after.gate_names:
            raise EcoError(f"{net} of the new netlist comes from {driver}, which the layout lacks")
        instance = self.after.instances[driver[0]]
        cell = self.after.cells[instance.cell]
        tree = cell.outputs[driver[1]].tree
        leaves = {pin: self.build(self.after.pin_net(instance, pin), depth + 1) for pin in cell.inputs}
        return self.emit(tree, leaves, False)

    def emit(self, node, leaves, inverted):
        kind = node[0]
        if kind == "var":
            signal = leaves[node[1]]
            if not inverted:
                return signal
            found = self.existing(signal[1] ^ self.mask)
            return (found, signal[1] ^ self.mask) if found else self.gate("inv", [signal])
        if kind == "not":
            return self.emit(node[1], leaves, not inverted)
        if kind == "const":
            raise EcoError("a constant in the new fan-in cannot be mapped")
        terms = node[1]
        if len(terms) > 2:
            node = (kind, [terms[0], (kind, terms[1:])])
            terms = node[1]
        left, right = terms
        if kind == "xor":
            return self.gate("xor2", [self.emit(left, leaves, inverted), self.emit(right, leaves, False)])
        if kind == "or" and not inverted:
            for first, second in ((left, right), (right, left)):
                if first[0] == "and" and len(first[1]) == 2:
                    return self.gate("ao21", [self.emit(first[1][0], leaves, False),
                                              self.emit(first[1][1], leaves, False), self.emit(second, leaves, False)])
            return self.gate("nand2", [self.emit(left, leaves, True), self.emit(right, leaves, True)])
        if kind == "or":
            return self.gate("nor2", [self.emit(left, leaves, False), self.emit(right, leaves, False)])
        if kind == "and" and not inverted:
            for first, second in ((left, right), (right, left)):
                if first[0] == "or" and len(first[1]) == 2:
                    return self.gate("oa21", [self.emit(first[1][0], leaves, False),
                                              self.emit(first[1][1], leaves, False), self.emit(second, leaves, False)])
            return self.gate("and2", [self.emit(left, leaves, False), self.emit(right, leaves, False)])
        return self.gate("nand2", [self.emit(left, leaves, False), self.emit(right, leaves, False)])

    # Each new gate takes the free spare of its kind nearest to the pins
    # that it joins: the cells driving its inputs and those of its loads
    # that are placed by then. Gates are placed from the register back.
    def place_gates(self, spares):
        uses = defaultdict(list)
        for record in self.patch.d_pins:
            uses[record["to"]].append(self.location(record["instance"]))
        kinds = {"and2": ["ao21", "oa21"]}
        for gate in reversed(self.gates):
            anchors = list(uses[gate["output"]])
            for net in gate["inputs"]:
                where = self.net_location(net)
                if where:
                    anchors.append(where)
            best = None
            for kind in kinds.get(gate["kind"], [gate["kind"]]):
                for spare in spares.get(kind, []):
                    if spare["used"]:
                        continue
                    reach = sum(distance(spare["place"], anchor) for anchor in anchors)
                    if best is None or reach < best[0]:
                        best = (reach, spare)
            if best is None:
                raise EcoError(f"no free spare {gate['kind']} left")
            reach, spare = best
            spare["used"] = True
            gate["spare"] = spare
            gate["distance_um"] = round(reach, 2)
            for net in gate["inputs"]:
                uses[net].append(spare["place"])

    def connect_gates(self):
        for gate in self.gates:
            spare = gate["spare"]
            pins = spare["inputs"]
            if gate["kind"] == "and2":
                # AND from an AO21 or OA21 whose third input stays on the tie
                pins = ["A1", "A2"] if spare["kind"] == "ao21" else ["A1", "B"]
            for pin, net in zip(pins, gate["inputs"]):
                self.patch.connect(spare["name"], pin, spare["tie"], net)
            self.patch.connect(spare["name"], spare["output"], None, gate["output"])
            self.patch.new_nets.append(gate["output"])
            self.patch.spares.append({"instance": spare["name"], "master": spare["master"],
                                      "cluster": spare["cluster"], "function": gate["kind"],
                                      "distance_um": gate["distance_um"],
                                      "pins": {pin: net for pin, net in zip(pins, gate["inputs"])} |
                                              {spare["output"]: gate["output"]}})
        for record in self.patch.d_pins:
            self.patch.connect(record["instance"], record["pin"], record["from"], record["to"])



def free_spares(model, prefix):
    """Spare cells whose output is open and whose inputs all hang on their tie net."""
    spares = defaultdict(list)
    for instance in model.netlist.instances:
        match = re.match(rf"{re.escape(prefix)}(\d+)_([a-z0-9]+)_\d+$", instance.name)
        if not match or instance.cell not in model.cells:
            continue
        cell = model.cells[instance.cell]
        if cell.sequential or not cell.inputs:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        tie = f"{prefix}{cluster}_tie"
        output = next(iter(cell.outputs))
        if model.pin_net(instance, output) is not None:
            continue
        if any(model.pin_net(instance, pin) != tie for pin in cell.inputs):
            continue
        spares[kind].append({"name": instance.name, "master": instance.cell, "cluster": cluster, "kind": kind,
                             "inputs": list(cell.inputs), "output": output, "tie": tie, "used": False})
    return spares


def apply_patch(netlist, patch):
    instances = {instance.name: instance for instance in netlist.instances}
    for connection in patch.connections:
        instance = instances[connection["instance"]]
        current = instance.pins.get(connection["pin"], [None])[0]
        if current != connection["from"]:
            raise EcoError(f"{connection['instance']}/{connection['pin']} is on {current}, not {connection['from']}")
        instance.pins[connection["pin"]] = [connection["to"]]


def compare(before, after, seed, width, spare_prefix, ignored_ports):
    changed = []
    for key in sorted(set(before.flops) & set(after.flops)):
        if before.next_state(key, seed, width)[0] != after.next_state(key, seed, width)[0]:
            changed.append(key)
    missing = sorted(key for key in set(before.flops) ^ set(after.flops) if not key.startswith(spare_prefix))
    ports = set(before.netlist.port_bits("output")) | set(after.netlist.port_bits("output"))
    for port in sorted(ports):
        if any(pattern.match(port) for pattern in ignored_ports):
            continue
        if port not in before.values or port not in after.values:
            missing.append(f"output {port}")
        elif before.values[port] != after.values[port]:
            changed.append(f"output {port}")
    return changed, missing


def wildcard(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed netlist of the layout")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout, for the spares' places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[], help="registers that must change, * as wildcard")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the comparison")
    parser.add_argument("--ignore-port", action="append", default=[], help="outputs left out of the comparison")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers of the DEF's vias")
    parser.add_argument("--frozen-layers", nargs="*", default=[],
                        help="layers whose wiring must stay: no net wired on them may change its pins")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco")
    parser.add_argument("--no-rewire", action="store_true", help="map onto spares even where a pin move would do")
    parser.add_argument("--check", action="store_true", help="only compare the two netlists")
    parser.add_argument("--width", type=int, default=8192, help="random patterns a run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="patch description (JSON), with .txt for the layout and .rpt beside it")
    arguments = parser.parse_args()

    hold = {}
    for item in arguments.hold:
        port, value = item.split("=")
        hold[port] = int(value)

    before_netlist = Netlist(arguments.before, arguments.top)
    after_netlist = Netlist(arguments.after, arguments.top)
    used = {i.cell for i in before_netlist.instances} | {i.cell for i in after_netlist.instances}
    cells = read_liberty(arguments.liberty, used)
    before = Model(before_netlist, cells, "before")
    after = Model(after_netlist, cells, "after")
    for model in (before, after):
        model.simulate(arguments.seed, arguments.width, hold)
        if model.free:
            raise EcoError(f"{model.netlist.path}: undriven nets read by logic, such as {sorted(model.free)[0]}")
    ignored_ports = [wildcard(pattern) for pattern in arguments.ignore_port]
    changed, missing = compare(before, after, arguments.seed, arguments.width, arguments.spare_prefix, ignored_ports)
    print(f"registers: {len(before.flops)} in {arguments.before}, {len(after.flops)} in {arguments.after}; "
          f"{len(changed)} registers and outputs changed")
    for key in changed:
        print(f"  changed  {key}")
    faults = [f"{key} is in one netlist only" if key.startswith("output ") else f"register {key} is in one netlist only"
              for key in missing]
    if arguments.check:
        for fault in faults:
            print(f"FAIL  {fault}")
        if changed or faults:
            print(f"FAIL  {len(changed)} registers or outputs differ")
            return 1
        print("PASS  every register has the same next state and every output the same value")
        return 0
    patterns = [wildcard(pattern) for pattern in arguments.expect]
    unexpected = [key for key in changed if not any(pattern.match(key) for pattern in patterns)]
    faults += [f"register {key} changed, which no --expect names" for key in unexpected]
    for text, pattern in zip(arguments.expect, patterns):
        if not any(pattern.match(key) for key in changed):
            faults.append(f"no register matching {text} changed")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        return 1

    if not arguments.def_file:
        raise EcoError("--def is needed to map the change")
    places = read_placement(arguments.def_file)
    frozen = set()
    if arguments.frozen_layers:
        if not arguments.tech_lef:
            raise EcoError("--tech-lef is needed with --frozen-layers")
        layers = wired_layers(arguments.def_file, via_layers(arguments.tech_lef, arguments.def_file))
        if not layers:
            raise EcoError(f"{arguments.def_file}: no routed nets")
        wanted = set(arguments.frozen_layers)
        frozen = {net for net, touched in layers.items() if touched & wanted}
        print(f"nets wired on {' '.join(arguments.frozen_layers)}: {len(frozen)} of {len(layers)}, kept as they are")
    mapper = Mapper(before, after, changed, places, arguments.spare_prefix, arguments.net_prefix,
                    arguments.seed, arguments.width, frozen)
    order = mapper.exclusive_cone()
    excluded = set()
    for instance in order:
        excluded.update(before.pin_net(instance, pin) for pin in cells[instance.cell].outputs)
    excluded.update(before.pin_net(before.flops[key], "D") for key in changed)
    pool, cone_nets = mapper.reused_nets(excluded)
    print(f"new fan-in: {cone_nets} nets, {len(pool)} nets of the layout compute one of them; "
          f"old fan-in: {len(order)} gates that load only the changed registers")
    done = set() if arguments.no_rewire else mapper.rewire(order, pool)
    rest = [key for key in changed if key not in done]
    if rest:
        spares = free_spares(before, arguments.spare_prefix)
        for kind_spares in spares.values():
            for spare in kind_spares:
                spare["place"] = mapper.location(spare["name"])
        # Nets of the old fan-in keep their values unless a pin move lies
        # ahead of them.
        nearby = set(pool)
        moved = {record["instance"] for record in mapper.patch.rewires}
        changed_nets = set()
        for instance in order:
            inputs = {before.pin_net(instance, pin) for pin in cells[instance.cell].inputs}
            outputs = {before.pin_net(instance, pin) for pin in cells[instance.cell].outputs}
            if instance.name in moved or inputs & changed_nets:
                changed_nets |= outputs
            nearby |= inputs | outputs
        nearby = sorted(net for net in nearby - changed_nets if net and not net.startswith("1'b"))
        mapper.map_registers(rest, excluded, nearby)
        mapper.place_gates(spares)
        mapper.connect_gates()
    patch = mapper.patch

    # Proof by simulation of the patched netlist, with new patterns
    apply_patch(before_netlist, patch)
    patched = Model(before_netlist, cells, "patched")
    seed = arguments.seed + 1
    patched.simulate(seed, arguments.width, hold)
    after.simulate(seed, arguments.width, hold)
    still, missing = compare(patched, after, seed, arguments.width, arguments.spare_prefix, ignored_ports)
    if still or missing or patched.free:
        raise EcoError(f"the patched netlist still differs: {', '.join(still + missing + sorted(patched.free)) }")
    print(f"patched netlist: every register and output equals the new netlist's over {arguments.width} patterns")

    if arguments.out:
        write_outputs(arguments, before_netlist, changed, patch, mapper)
    return 0


def write_outputs(arguments, netlist, changed, patch, mapper):
    name = lambda net: def_name(net, netlist) if net else "-"
    patch_nets = []
    for connection in patch.connections:
        for net in (connection["from"], connection["to"]):
            if net and net not in patch_nets:
                patch_nets.append(net)
    gained = defaultdict(list)
    lost = defaultdict(list)
    for connection in patch.connections:
        pin = f"{name(connection['instance'])}/{connection['pin']}"
        if connection["from"]:
            lost[connection["from"]].append(pin)
        gained[connection["to"]].append(pin)
    description = {
        "design": arguments.top,
        "before": arguments.before,
        "after": arguments.after,
        "changed_registers": [{"register": key, "instance": name(mapper.before.flops[key].name)} for key in changed],
        "rewires": [dict(record, instance=name(record["instance"]), **{"from": name(record["from"]), "to": name(record["to"])})
                    for record in patch.rewires],
        "spares": [dict(record, instance=name(record["instance"]), pins={pin: name(net) for pin, net in record["pins"].items()})
                   for record in patch.spares],
        "d_pins": [{"register": record["register"], "instance": name(record["instance"]), "pin": record["pin"],
                    "from": name(record["from"]), "to": name(record["to"])} for record in patch.d_pins],
        "new_nets": [name(net) for net in patch.new_nets],
        "load_changes": {name(net): {"gains": gained.get(net, []), "loses": lost.get(net, [])} for net in patch_nets},
        "patch_nets": [name(net) for net in patch_nets],
        "connections": [{"instance": name(c["instance"]), "pin": c["pin"], "from": name(c["from"]), "to": name(c["to"])}
                        for c in patch.connections],
    }
    base = re.sub(r"\.json$", "", arguments.out)
    with open(base + ".json", "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    # One change a line, tab-separated, for the layout script
    with open(base + ".txt", "w") as handle:
        for net in description["new_nets"]:
            handle.write(f"net\t{net}\n")
        for connection in description["connections"]:
            handle.write(f"connect\t{connection['instance']}\t{connection['pin']}\t{connection['from']}\t{connection['to']}\n")
        for record in description["spares"]:
            handle.write(f"spare\t{record['instance']}\n")
    with open(base + ".rpt", "w") as handle:
        handle.write(report(description))
    print(report(description), end="")


def report(description):
    lines = [f"Changed registers: {len(description['changed_registers'])}"]
    lines += [f"  {record['register']}" for record in description["changed_registers"]]
    lines.append(f"Pins moved inside the old fan-in: {len(description['rewires'])}")
    lines += [f"  {r['instance']}/{r['pin']}: {r['from']} -> {r['to']} ({r['distance_um']} um to its driver)"
              for r in description["rewires"]]
    lines.append(f"Spare cells used: {len(description['spares'])}")
    lines += [f"  {s['instance']} {s['master']} cluster {s['cluster']} as {s['function']}, "
              f"{s['distance_um']} um to its pins: " + " ".join(f"{p}={n}" for p, n in s["pins"].items())
              for s in description["spares"]]
    lines.append(f"Register inputs moved: {len(description['d_pins'])}")
    lines += [f"  {d['register']} at {d['instance']}/{d['pin']}: {d['from']} -> {d['to']}" for d in description["d_pins"]]
    lines.append(f"Nets created: {len(description['new_nets'])}")
    lines.append(f"Nets whose pins change: {len(description['patch_nets'])}")
    for net, change in description["load_changes"].items():
        lines.append(f"  {net}: +{len(change['gains'])} -{len(change['loses'])} pins")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
