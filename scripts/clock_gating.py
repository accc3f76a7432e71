#!/usr/bin/env python3
"""Clock gating of a flat gate-level netlist, by unit and by register bank."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Cells by name on ASAP7
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ICG = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI|AND|OR|NAND|NOR|A2O|O2A)\d")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# A hold mux sits within this many AND-OR cells of the flop's D pin, and a
# chain of buffers or inverters on the way counts as one hop each, up to a limit.
MUX_DEPTH = 3
PASS_LIMIT = 12
BANK_SIZE = 8
FLOW_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "yecla_lce.cfg.tcl")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise NetlistError(f"line {line}: expected a name, found {value!r}")

    def net(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of nets."""
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.net())
                if self.peek()[1] == "}":
                    self.take()
                    return nets
                self.take(",")
        if kind == "number":
            self.take()
            return ["'" + value]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise NetlistError(f"line {line}: part select of {name} is not handled")
            self.take("]")
            name = f"{name}[{bit}]"
        return [name]

    def module(self):
        self.take("module")
        name = self.identifier()
        ports = []
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        inputs = set()
        instances = []
        aliases = []
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return name, inputs, instances, aliases
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = 1
                if self.peek()[1] == "[":
                    self.take()
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    width = abs(high - low) + 1
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    signal = self.identifier()
                    if value == "input":
                        if width == 1:
                            inputs.add(signal)
                        else:
                            inputs.update(f"{signal}[{bit}]" for bit in bits)
                    if self.peek()[1] != ",":
                        break
                    self.take()
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of unequal widths")
                aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                instance = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.net() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                instances.append((cell, instance, pins))
            else:
                raise NetlistError(f"line {line}: unexpected {value!r}")


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    parser = Parser(tokens)
    modules = []
    while parser.index < len(tokens):
        modules.append(parser.module())
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    return modules[0]


def unit_of(instance):
    """First level of the hierarchy, with any generate scopes above it."""
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    for depth, part in enumerate(parts[:-1]):
        if not part.startswith("g_"):
            return ".".join(parts[:depth + 1])
    return ".".join(parts[:-1])


def bank_of(instance):
    """Register name without its last bit index and the synthesis suffix."""
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def read_exceptions(path):
    """Banks of the table in the specification's "Clock gating" section."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        underline = lines[number + 1]
        if line.strip() == "Clock gating" and re.fullmatch(r"[-=~^]{12,}", underline.strip()):
            start = number + 2
            level = underline.strip()[0]
            break
    if start is None:
        raise NetlistError(f'{path} has no "Clock gating" section')
    end = len(lines)
    for number in range(start, len(lines) - 1):
        underline = lines[number + 1].strip()
        if lines[number].strip() and underline and re.fullmatch(r"[-=~^]+", underline) \
                and len(underline) >= len(lines[number].strip()) and underline[0] in "=-" + level:
            end = number
            break
    section = lines[start:end]
    for number, line in enumerate(section):
        if re.match(r"^bank\s", line) and number > 0 and re.fullmatch(r"=[= ]+", section[number - 1]):
            border = section[number - 1]
            rows = []
            for row in section[number + 2:]:
                if row == border:
                    return rows
                if not row.strip() or row.startswith(" "):
                    continue
                rows.append(row.split()[0].strip("`"))
            raise NetlistError(f'the table in "Clock gating" of {path} has no closing border')
    raise NetlistError(f'"Clock gating" in {path} has no table of ungated banks')


def read_spare_prefix(path):
    """Name prefix of the spare cells in the flow settings (spare_prefix)."""
    with open(path) as handle:
        match = re.search(r"^set spare_prefix (\S+)", handle.read(), re.M)
    if not match:
        raise NetlistError(f"{path} gives no spare_prefix")
    return match.group(1)


def pattern(bank):
    return re.compile("^" + ".*".join(re.escape(part) for part in bank.split("*")) + "$")


def analyse(netlist):
    _, inputs, instances, aliases = netlist
    driver = {}
    for cell, instance, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = (cell, instance, pins)
    alias = dict(aliases)

    def source(net):
        """The cell that drives a net, or None for an input or a constant."""
        seen = 0
        while net in alias and net not in driver:
            net = alias[net]
            seen += 1
            if seen > 100:
                raise NetlistError(f"assign loop at {net}")
        if net in driver:
            return driver[net]
        if net in inputs or net.startswith("'"):
            return None
        raise NetlistError(f"net {net} has no driver")

    def clock_gate(flop, net):
        for _ in range(64):
            found = source(net)
            if found is None:
                return None
            cell, instance, pins = found
            if ICG.match(cell):
                return instance
            if not PASS_THROUGH.match(cell):
                raise NetlistError(f"clock of {flop} passes through {cell} {instance}")
            inputs_of = [nets for pin, nets in pins.items() if pin not in OUTPUT_PINS]
            net = inputs_of[0][0]
        raise NetlistError(f"clock of {flop} is deeper than 64 cells")

    def holds(outputs, net):
        """True when one of the flop's outputs reaches its D pin through an AND-OR cell."""
        frontier = [(net, 0, 0, False)]
        visited = set()
        while frontier:
            net, depth, passes, through_mux = frontier.pop()
            if net in outputs:
                if through_mux:
                    return True
                continue
            if (net, depth, through_mux) in visited:
                continue
            visited.add((net, depth, through_mux))
            found = source(net)
            if found is None:
                continue
            cell, _, pins = found
            if PASS_THROUGH.match(cell):
                if passes >= PASS_LIMIT:
                    continue
                step = (depth, passes + 1, through_mux)
            elif AND_OR.match(cell):
                if depth >= MUX_DEPTH:
                    continue
                step = (depth + 1, passes, True)
            else:
                continue
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    frontier.extend((each, *step) for each in nets)
        return False

    flops = []
    for cell, instance, pins in instances:
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins or "D" not in pins:
            raise NetlistError(f"flop {instance} ({cell}) lacks a CLK or D pin")
        gate = clock_gate(instance, pins["CLK"][0])
        outputs = {net for pin in ("Q", "QN") for net in pins.get(pin, [])}
        feedback = gate is None and holds(outputs, pins["D"][0])
        flops.append((instance, gate, feedback))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog, synthesized or final")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification with the table of ungated banks")
    parser.add_argument("--banks", action="store_true", help="also list every ungated bank of 8 or more flops")
    parser.add_argument("--config", default=FLOW_CONFIG, help="flow settings that give spare_prefix")
    args = parser.parse_args()

    try:
        exceptions = read_exceptions(args.spec)
        prefix = read_spare_prefix(args.config)
        flops = analyse(read_netlist(args.netlist))
    except (OSError, NetlistError) as error:
        print(f"FAIL  clock gating: {error}")
        return 1
    # Spare flops are left out of the units and banks. They must be on an
    # ungated branch, where a metal-only change can use them like any register.
    spares = [flop for flop in flops if flop[0].startswith(prefix)]
    flops = [flop for flop in flops if not flop[0].startswith(prefix)]
    if not flops:
        print(f"FAIL  clock gating: no flops in {args.netlist}")
        return 1

    # Share by unit
    units = defaultdict(lambda: [0, 0, 0])
    for instance, gate, feedback in flops:
        counts = units[unit_of(instance)]
        counts[0] += 1
        counts[1] += gate is not None
        counts[2] += feedback
    print(f"{'unit':<22} {'flops':>7} {'gated':>7} {'share':>7} {'hold':>6}")
    for unit in sorted(units):
        total, gated, hold = units[unit]
        print(f"{unit:<22} {total:>7} {gated:>7} {100.0 * gated / total:>6.1f}% {hold:>6}")
    total = len(flops)
    gated = sum(gate is not None for _, gate, _ in flops)
    hold = sum(feedback for _, _, feedback in flops)
    print(f"{'total':<22} {total:>7} {gated:>7} {100.0 * gated / total:>6.1f}% {hold:>6}")
    print("(hold: ungated flops whose output comes back to D through an AND-OR cell)")

    # Ungated banks
    banks = defaultdict(lambda: [0, 0])
    for instance, gate, feedback in flops:
        if gate is None:
            counts = banks[bank_of(instance)]
            counts[0] += 1
            counts[1] += feedback
    large = {bank: counts for bank, counts in banks.items() if counts[0] >= BANK_SIZE}
    listed = {bank: pattern(bank) for bank in exceptions if "{" not in bank}
    groups = {}
    for entry in exceptions:
        match = re.fullmatch(r"(.+)\.\{([\w,]+)\}", entry) if "{" in entry else None
        if match:
            names = match.group(2).split(",")
            groups[entry] = (names, re.compile(
                "^(" + ".*".join(re.escape(part) for part in match.group(1).split("*")) + r")\.("
                + "|".join(re.escape(name) for name in names) + ")$"))
        elif "{" in entry:
            groups[entry] = None
    status = 0
    print()
    for bank in sorted(large):
        flops_in_bank, hold = large[bank]
        excused = [name for name, rule in listed.items() if rule.match(bank)]
        excused += [name for name, group in groups.items() if group and group[1].match(bank)]
        if excused:
            print(f"PASS  ungated bank {bank}: {flops_in_bank} flops, {hold} with a hold mux, "
                  f"listed as {excused[0]}")
        elif 2 * hold >= flops_in_bank:
            print(f"FAIL  ungated bank {bank}: {flops_in_bank} flops, {hold} with a hold mux, not listed")
            status = 1
        elif args.banks:
            print(f"      ungated bank {bank}: {flops_in_bank} flops, {hold} with a hold mux")
    for name, rule in listed.items():
        if not any(rule.match(bank) for bank in large):
            print(f"FAIL  listed bank {name} is not an ungated bank of {BANK_SIZE} or more flops")
            status = 1

    # Listed groups: registers of fewer than eight flops each that share one
    # enable, written as UNIT.{first,second,...}
    for entry, group in groups.items():
        if group is None:
            print(f"FAIL  listed group {entry} is not written as UNIT.{{REGISTER,...}}")
            status = 1
            continue
        names, rule = group
        found = defaultdict(lambda: [0, 0, set()])
        for bank, (flops_in_bank, hold) in banks.items():
            hit = rule.match(bank)
            if hit:
                counts = found[hit.group(1)]
                counts[0] += flops_in_bank
                counts[1] += hold
                counts[2].add(hit.group(2))
        if not found:
            print(f"FAIL  listed group {entry} has no ungated flops in the netlist")
            status = 1
        for prefix in sorted(found):
            flops_in_group, hold, seen = found[prefix]
            missing = [name for name in names if name not in seen]
            group = f"{prefix}.{{{','.join(names)}}}"
            if missing:
                print(f"FAIL  listed group {group}: no ungated flops of {', '.join(missing)}")
                status = 1
            else:
                print(f"PASS  ungated group {group}: {flops_in_group} flops, {hold} with a hold mux, "
                      f"listed as {entry}")
    # Spare flops
    behind = [(instance, gate) for instance, gate, _ in spares if gate is not None]
    for instance, gate in behind:
        print(f"FAIL  spare flop {instance} is behind clock gate {gate}")
        status = 1
    if spares and not behind:
        print(f"PASS  spare flops: {len(spares)} apart from the units and banks, none behind a clock gate")
    elif not spares:
        print(f"      spare flops: none named {prefix}*")

    verdict = "PASS" if status == 0 else "FAIL"
    print(f"{verdict}  clock gating of {args.netlist}: {gated} of {total} flops gated "
          f"({100.0 * gated / total:.1f}%), {len(exceptions)} listed banks, {len(spares)} spare flops apart")
    return status


if __name__ == "__main__":
    sys.exit(main())
