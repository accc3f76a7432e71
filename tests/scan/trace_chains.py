#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist for the shift simulation."""

import argparse
import fnmatch
import os
import re
import sys

PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
# The AND with scan_mode in front of each scan_out, open in shift mode. Timing
# repair may rename it and swap its inputs, so it is found by its scan_mode input.
OUTPUT_GATE = "AND2"
SCAN_MODE = "scan_mode"
CLOCK_PORTS = ("clk_core", "clk_cfg")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FLOW_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "yecla_lce.cfg.tcl")


def plain(name):
    return name.replace("\\", "").strip()


def cell_type(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def split_connections(text):
    """Pins of an instance as (pin, net) pairs; buses and constants give None."""
    pairs = []
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pairs
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            index += 1
            continue
        start = index + match.end()
        depth, end = 1, start
        while depth:
            if text[end] == "\\":
                while not text[end].isspace():
                    end += 1
            elif text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            end += 1
        net = text[start:end - 1].strip()
        simple = net and not net.startswith("{") and "'" not in net
        pairs.append((match.group(1), plain(net) if simple else None))
        index = end


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.clock_source = {}
        self.inputs, self.outputs = set(), set()
        with open(path) as source:
            text = source.read()
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.ports(words[0], words[1])
                continue
            if words[0] in KEYWORDS:
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            instance = plain(match.group(2))
            self.master[instance] = match.group(1)
            self.pins[instance] = dict(split_connections(match.group(3)))
            for pin, net in self.pins[instance].items():
                if net is not None:
                    self.loads.setdefault(net, []).append((instance, pin))
            kind = cell_type(match.group(1))
            if kind.startswith(PASS_THROUGH) and self.pins[instance].get("Y"):
                self.clock_source[self.pins[instance]["Y"]] = self.pins[instance].get("A")
            elif kind.startswith("ICG") and self.pins[instance].get("GCLK"):
                self.clock_source[self.pins[instance]["GCLK"]] = self.pins[instance].get("CLK")

    def source_port(self, net):
        """Port behind a net, through buffers, or None."""
        for _ in range(64):
            if net is None or net in self.inputs:
                return net
            net = self.clock_source.get(net)
        return None

    def clock_of(self, instance):
        """Clock port behind a clock pin, through buffers and clock gates."""
        net = self.pins[instance].get("CLK")
        for _ in range(64):
            if net is None or net in CLOCK_PORTS:
                return net
            net = self.clock_source.get(net)
        return None

    def ports(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text)
        names = [text.strip()]
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (self.inputs if direction == "input" else self.outputs).update(names)


class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.domains = {}
        self.inversions = 0
        self.latches = 0
        self.faults = []


def scan_elements(netlist, net):
    """Scan inputs and scan outputs on a net, each with the inverters passed on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and current in netlist.outputs:
            found.append((current, None, inversions))
        for instance, pin in netlist.loads.get(current, []):
            kind = cell_type(netlist.master[instance])
            if kind.startswith("SDFH") and pin == "SI":
                found.append((instance, "QN", inversions))
            elif kind.startswith("DLL") and pin == "D":
                found.append((instance, "Q", inversions))
            elif kind.startswith(PASS_THROUGH) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output:
                    stack.append((output, inversions + kind.startswith(INVERTING)))
            elif kind.startswith(OUTPUT_GATE) and pin in ("A", "B"):
                side = netlist.pins[instance].get("B" if pin == "A" else "A")
                output = netlist.pins[instance].get("Y")
                if output and netlist.source_port(side) == SCAN_MODE:
                    stack.append((output, inversions))
    return found


def trace(netlist, index, limit):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    if net not in netlist.inputs:
        chain.faults.append(f"no port {net}")
        return chain
    visited = set()
    latched_after = None
    while True:
        found = scan_elements(netlist, net)
        if len(found) != 1:
            names = ", ".join(name for name, _, _ in found[:3]) or "nothing"
            chain.faults.append(f"net {net} after {len(chain.members)} flops reaches {len(found)} scan elements ({names})")
            return chain
        instance, output, inversions = found[0]
        chain.inversions += inversions
        if output is None:
            if instance != f"scan_out[{index}]":
                chain.faults.append(f"ends on {instance}")
            return chain
        if instance in visited or len(visited) > limit:
            chain.faults.append(f"loops at {instance}")
            return chain
        visited.add(instance)
        clock = netlist.clock_of(instance)
        if clock is None:
            chain.faults.append(f"{instance} has no clock from {' or '.join(CLOCK_PORTS)}")
            return chain
        if output == "QN":
            if chain.members and netlist.clock_of(chain.members[-1]) != clock and latched_after != chain.members[-1]:
                chain.faults.append(f"no lockup latch ahead of {instance}")
            chain.members.append(instance)
            chain.domains[clock] = chain.domains.get(clock, 0) + 1
            chain.inversions += 1
        else:
            # A lockup latch holds through the launching clock's high phase.
            if not chain.members or netlist.clock_of(chain.members[-1]) != clock:
                chain.faults.append(f"lockup latch {instance} is not on the clock of the flop ahead of it")
            chain.latches += 1
            latched_after = chain.members[-1] if chain.members else None
        net = netlist.pins[instance].get(output)
        if net is None:
            chain.faults.append(f"{instance} drives no net")
            return chain


def exempt_patterns(path):
    """Instance patterns that the scan step leaves as plain flops (scan_exempt)."""
    with open(path) as config:
        match = re.search(r"^set scan_exempt \{([^}]*)\}", config.read(), re.M)
    return match.group(1).split() if match else []


def spare_prefix(path):
    with open(path) as config:
        match = re.search(r"^set spare_prefix (\S+)", config.read(), re.M)
    return match.group(1) if match else None


def check_exempt(netlist, patterns, chained):
    """Reset synchronizer stages stay plain flops, out of every chain."""
    stages = [name for name, master in netlist.master.items()
              if cell_type(master).startswith(("DFF", "SDF")) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not stages:
        print(f"FAIL  trace: no instance matches the scan exemptions {' '.join(patterns) or '(none)'}")
        return 1
    faults = [f"{name} ({netlist.master[name]})" for name in sorted(stages)
              if cell_type(netlist.master[name]).startswith("SDFH") or name in chained]
    if faults:
        print(f"FAIL  trace: exempt flops swapped or chained: {', '.join(faults)}")
        return 1
    kinds = sorted({netlist.master[name] for name in stages})
    print(f"PASS  trace: {len(stages)} exempt flops left out of the chains ({', '.join(kinds)})")
    return 0


def check_spares(netlist, prefix, chained):
    """Spare flops are plain flops on clk_core, out of every chain."""
    if prefix is None:
        print("FAIL  trace: the flow settings give no spare_prefix")
        return 1
    spares = [name for name, master in netlist.master.items()
              if name.startswith(prefix) and cell_type(master).startswith(("DFF", "SDF"))]
    if not spares:
        print(f"FAIL  trace: no spare flop named {prefix}*")
        return 1
    faults = []
    for name in sorted(spares):
        if cell_type(netlist.master[name]).startswith("SDF"):
            faults.append(f"{name} is a scan flop")
        elif name in chained:
            faults.append(f"{name} is in a chain")
        elif netlist.clock_of(name) != "clk_core":
            faults.append(f"{name} is clocked by {netlist.clock_of(name) or 'no clock port'}")
    if faults:
        print(f"FAIL  trace: spare flops swapped, chained or off clk_core: {', '.join(faults[:5])}")
        return 1
    kinds = sorted({netlist.master[name] for name in spares})
    print(f"PASS  trace: {len(spares)} spare flops on clk_core left out of the chains ({', '.join(kinds)})")
    return 0


def recorded_chains(path):
    chains = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "chain":
                current = chains.setdefault(int(words[1]), [])
            elif words:
                current.append(plain(words[0]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--record", help="chain order written by the scan step")
    parser.add_argument("--plusargs", required=True, help="expected lengths and inversions for the testbench")
    parser.add_argument("--config", default=FLOW_CONFIG, help="flow settings that give scan_exempt and spare_prefix")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    count = len([name for name in netlist.inputs if name.startswith("scan_in[")])
    record = recorded_chains(arguments.record) if arguments.record else None
    flops = len([name for name, master in netlist.master.items() if cell_type(master).startswith("SDFH")])
    failed = 0 if count else 1
    if not count:
        print("FAIL  trace: the netlist has no scan_in port")

    lines = [f"+chains={count}"]
    chained = 0
    members = set()
    for index in range(count):
        chain = trace(netlist, index, flops + count)
        length = len(chain.members)
        chained += length
        members.update(chain.members)
        if record is not None and not chain.faults:
            recorded = [name for name in record.get(index, []) if not name.startswith("scan_lockup")]
            if recorded != chain.members:
                chain.faults.append(f"order differs from the record ({len(recorded)} flops there)")
        invert = chain.inversions % 2
        # A length of 0 tells the testbench that nothing is known of the chain.
        lines += [f"+length{index}={0 if chain.faults else length}", f"+invert{index}={invert}"]
        if chain.faults:
            failed += 1
            print(f"FAIL  trace chain {index}: {'; '.join(chain.faults)}")
        else:
            domains = ", ".join(f"{count} {clock}" for clock, count in sorted(chain.domains.items()))
            print(f"PASS  trace chain {index}: {length} flops ({domains}), lockup latches {chain.latches}, "
                  f"inversions {chain.inversions}, scan_out {'inverted' if invert else 'true'}")

    if chained != flops and not failed:
        failed += 1
        print(f"FAIL  trace: {chained} of {flops} scan flops in a chain")
    failed += check_exempt(netlist, exempt_patterns(arguments.config), members)
    failed += check_spares(netlist, spare_prefix(arguments.config), members)
    with open(arguments.plusargs, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
