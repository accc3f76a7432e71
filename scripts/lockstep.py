#!/usr/bin/env python3
"""Builds a lockstep of two copies of the RTL: both renamed, under one wrapper with the top's own ports."""

import argparse
import json
import os
import re
import sys

MISMATCH_LINES = 20

DEFINITION = re.compile(r"\b(module|macromodule|package|interface|program)\s+(?:(?:static|automatic)\s+)?([A-Za-z_]\w*)")
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|[`$]?[A-Za-z_][\w$]*', re.S)


def fail(text):
    sys.exit(f"lockstep: {text}")


def read_design(copy):
    path = os.path.join(copy, "design.json")
    if not os.path.isfile(path):
        fail(f"no design.json in {copy}")
    with open(path) as handle:
        design = json.load(handle)
    for key in ("top", "files", "bench"):
        if key not in design:
            fail(f"{path} has no {key}")
    return design


def inside(copy, name):
    """Path of a design.json file name inside a source copy."""
    if "/src/" in name:
        name = name.split("/src/", 1)[1]
    path = os.path.join(copy, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return os.path.abspath(path)


def strip_comments(text):
    return TOKEN.sub(lambda m: " " if m.group(0).startswith("/") else m.group(0), text)


def defined_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(m.group(2) for m in DEFINITION.finditer(strip_comments(handle.read())))
    return names


def rename(text, names, prefix):
    """Prefixes every identifier in names, outside comments and strings."""
    def swap(match):
        word = match.group(0)
        return prefix + word if word in names else word
    return TOKEN.sub(swap, text)


def top_header(path, top):
    """Parameter and port text of the top module's ANSI header."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        fail(f"no module {top} in {path}")
    position = match.end()

    def group(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index], index + 1
        fail(f"unbalanced header of {top} in {path}")

    parameters = ""
    rest = text[position:].lstrip()
    if rest.startswith("#"):
        position = text.index("(", position)
        parameters, position = group(position)
    position = text.index("(", position)
    ports, position = group(position)
    if not text[position:].lstrip().startswith(";"):
        fail(f"header of {top} in {path} does not end after its ports")
    return parameters, ports


def split_list(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [" ".join(item.split()) for item in items if item.strip()]


def parse_parameters(text):
    names = []
    for item in split_list(text):
        match = re.match(r"(?:(?:parameter|localparam)\s+)?.*?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=", item)
        if not match:
            fail(f"parameter not understood: {item}")
        if not item.startswith("localparam"):
            names.append(match.group(1))
    return names


def parse_ports(text):
    """(direction, type, name) of every port, with direction and type carried over as in ANSI lists."""
    ports = []
    direction = kind = None
    for item in split_list(text):
        match = re.match(r"(?:(input|output|inout)\s+)?(.*?)\s*([A-Za-z_]\w*)$", item)
        if not match:
            fail(f"port not understood: {item}")
        if match.group(1):
            direction = match.group(1)
            kind = match.group(2) or "logic"
        elif match.group(2):
            kind = match.group(2)
        if direction is None:
            fail(f"port without a direction: {item}")
        if kind in ("wire", "var", "reg"):
            kind = "logic"
        elif kind.startswith("["):
            kind = "logic " + kind
        ports.append((direction, kind, match.group(3)))
    return ports


def wrapper(top, parameters, ports, ref, new):
    outputs = [port for port in ports if port[0] != "input"]
    if any(port[0] == "inout" for port in ports):
        fail("inout ports cannot be compared")
    lines = ["// Lockstep of two builds of " + top + ", driving its outputs from the new one", "`timescale 1ns/1ps", ""]
    lines.append(f"module {top}" + (f" #({parameters.strip()})" if parameters.strip() else "") + " (")
    lines.append("  " + ",\n  ".join(" ".join(port) for port in ports))
    lines += [");", ""]
    for side in (ref, new):
        for _, kind, name in outputs:
            lines.append(f"  {kind} {side}{name};")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for name in parse_parameters(parameters))
    for side in (ref, new):
        lines.append(f"  {side}{top}" + (f" #({overrides})" if overrides else "") + f" u_{side.rstrip('_')} (")
        connections = [f"    .{name} ({side + name if direction != 'input' else name})" for direction, _, name in ports]
        lines.append(",\n".join(connections))
        lines += ["  );", ""]
    for _, _, name in outputs:
        lines.append(f"  assign {name} = {new}{name};")
    lines += [
        "",
        "  // Comparison starts at the first clock edge after both resets have been",
        "  // low and then high once, because flops without reset hold X until then.",
        "  bit core_low, cfg_low, core_released, cfg_released;",
        "",
        "  always @(rst_core_n) begin",
        "    if (rst_core_n === 1'b0) core_low = 1'b1;",
        "    else if (rst_core_n === 1'b1 && core_low) core_released = 1'b1;",
        "  end",
        "",
        "  always @(rst_cfg_n) begin",
        "    if (rst_cfg_n === 1'b0) cfg_low = 1'b1;",
        "    else if (rst_cfg_n === 1'b1 && cfg_low) cfg_released = 1'b1;",
        "  end",
        "",
        "  // Comparison",
        "  longint edges, mismatches;",
        f"  longint mismatches_of [{len(outputs)}];",
        f"  longint unknown_of [{len(outputs)}];",
        "",
        "  task automatic report(input int index, input string text);",
        "    mismatches++;",
        "    mismatches_of[index]++;",
        f"    if (mismatches <= {MISMATCH_LINES}) begin",
        "      $display(\"LOCKSTEP MISMATCH %s\", text);",
        "      $error(\"lockstep: the two builds differ\");",
        "    end",
        "  endtask",
        "",
        "  always @(posedge clk_core or negedge clk_core or posedge clk_cfg or negedge clk_cfg) begin",
        "    if (core_released && cfg_released) begin",
        "      edges++;",
    ]
    for index, (_, _, name) in enumerate(outputs):
        lines.append(f"      if ({ref}{name} !== {new}{name})")
        lines.append(f"        report({index}, $sformatf(\"{name} t=%0.3fns ref=%h new=%h\", $realtime, {ref}{name}, {new}{name}));")
        lines.append(f"      else if ($isunknown({ref}{name}))")
        lines.append(f"        unknown_of[{index}]++;")
    lines += ["    end", "  end", "", "  final begin"]
    for index, (_, _, name) in enumerate(outputs):
        lines.append(f"    if (mismatches_of[{index}] > 0) $display(\"LOCKSTEP OUTPUT {name}: %0d mismatches\", mismatches_of[{index}]);")
        lines.append(f"    if (unknown_of[{index}] > 0) $display(\"LOCKSTEP UNKNOWN {name}: X on both sides at %0d edges\", unknown_of[{index}]);")
    lines.append(f"    $display(\"LOCKSTEP: {len(outputs)} outputs compared on %0d edges, %0d mismatches\", edges, mismatches);")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", required=True, help="reference source copy")
    parser.add_argument("--new", required=True, help="new source copy")
    parser.add_argument("--out", required=True, help="folder for the renamed RTL, the wrapper, files.f, reference.f "
                        "and runs.txt")
    parser.add_argument("--ref-prefix", default="ref_")
    parser.add_argument("--new-prefix", default="new_")
    args = parser.parse_args()
    if args.ref_prefix == args.new_prefix:
        fail("the two prefixes must differ")

    ref_design = read_design(args.ref)
    new_design = read_design(args.new)
    top = ref_design["top"]
    if new_design["top"] != top:
        fail(f"the tops differ: {top} and {new_design['top']}")
    os.makedirs(args.out, exist_ok=True)

    # Renamed copies
    renamed = []
    headers = []
    for copy, design, prefix in ((args.ref, ref_design, args.ref_prefix), (args.new, new_design, args.new_prefix)):
        sources = [inside(copy, name) for name in design["files"]]
        names = defined_names(sources)
        if top not in names:
            fail(f"no module {top} in the RTL of {copy}")
        folder = os.path.join(os.path.abspath(args.out), prefix.rstrip("_"))
        os.makedirs(folder, exist_ok=True)
        for source in sources:
            target = os.path.join(folder, prefix + os.path.basename(source))
            if target in renamed:
                fail(f"two files named {os.path.basename(source)} in {copy}")
            with open(source) as handle:
                original = handle.read()
            with open(target, "w") as handle:
                handle.write(rename(original, names, prefix))
            renamed.append(target)
            if re.search(r"\bmodule\s+" + re.escape(top) + r"\b", strip_comments(original)):
                headers.append(top_header(source, top))

    # Both tops must agree, since the wrapper passes the reference's parameters
    # to both and leaves any port of the new one alone that the reference lacks.
    if len(headers) != 2:
        fail(f"module {top} is defined {len(headers)} times in the two copies")
    parameters, port_text = headers[0]
    ports = parse_ports(port_text)
    if parse_ports(headers[1][1]) != ports:
        fail(f"the ports of {top} differ between {args.ref} and {args.new}")
    if " ".join(headers[1][0].split()) != " ".join(parameters.split()):
        fail(f"the parameters of {top} differ between {args.ref} and {args.new}")
    for clock in ("clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"):
        if (("input", clock) not in [(port[0], port[2]) for port in ports]):
            fail(f"{top} has no input {clock}")

    # Wrapper
    lockstep = os.path.join(os.path.abspath(args.out), top + "_lockstep.sv")
    with open(lockstep, "w") as handle:
        handle.write(wrapper(top, parameters, ports, args.ref_prefix, args.new_prefix))

    # Models shared by both, then the reference's testbench
    models, benches, seen = [inside(args.ref, "tb/models/fakeram_256x64.v")], [], set()
    seen.add("fakeram_256x64.v")
    for copy, design in ((args.ref, ref_design), (args.new, new_design)):
        for name in design["bench"]["files"]:
            path = inside(copy, name)
            if "/models/" in path:
                if os.path.basename(path) not in seen:
                    seen.add(os.path.basename(path))
                    models.append(path)
            elif copy == args.ref:
                benches.append(path)
    if not benches:
        fail(f"no testbench among the bench files of {args.ref}")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(models + renamed + [lockstep] + benches) + "\n")

    # The reference alone, for its figures
    with open(os.path.join(args.out, "reference.f"), "w") as handle:
        handle.write("\n".join(models + [inside(args.ref, name) for name in ref_design["files"]] + benches) + "\n")

    # Runs of the reference's bench
    clocks = {clock.get("port"): clock.get("period_ns") for clock in ref_design.get("clocks", [])}
    period = clocks.get("clk_core")
    if period is None:
        fail(f"no period of clk_core in {args.ref}/design.json")
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for plusargs in ref_design["bench"]["plusargs"]:
            handle.write(f"{plusargs} +period_ns={period}\n")
    print(f"lockstep: {len(renamed)} renamed files, {sum(p[0] == 'output' for p in ports)} outputs, "
          f"{len(ref_design['bench']['plusargs'])} runs in {args.out}")


if __name__ == "__main__":
    main()
