#!/usr/bin/env python3
"""Proves with SymbiYosys that a mutant of the RTL changes no output of yecla_lce.

The design and its mutant are built from the same sources, one text change apart. The
sources are those that design.json lists in the source root (--src, the project's own by
default, or a patched copy such as release 1.4's gated one), and a mutant's place is
relative to that root. In both, the units that the mutant cannot reach are cut out, and
their outputs become inputs that the two copies share, while their inputs and every
remaining register are compared. Both copies start from zeros, as in the sign-off's own
mutant proofs, with the core reset held over the first two clk_core edges, and
k-induction must prove every comparison for all time. An unfinished proof fails like a
counterexample, and so does one that the solver has not finished within --timeout
seconds. A mutant whose change only shows outside a range that the engine never reaches
may assume that range on a register of the design's copy. bound.py proves exactly that
assumption on the unmutated design first, and the proof fails if it does not hold.

Clock gates inside a kept unit are kept and then folded into load enables. The kit's
cell latches ENA or SE while CLK is low and gives CLK and that latch, so its output
rises only at a rising edge of clk_core and exactly when the enable was high at the
end of the low half before it. In the one-step-a-cycle model every register of the
kept units changes only at clk_core edges, and the cut units' outputs hold for a
cycle, so the enable at the end of the low half is its value in that cycle. A
register on the gated clock therefore loads exactly as a register on clk_core with
that enable. After flattening, the script moves each such register to clk_core and
gives it the gate's enable, ANDed with any enable of its own. The test enable (SE)
stays in the gate's enable and is held at 0, as sign-off's [[inserted]] holds
scan_en. A gate that is not the latch and AND of the cell model, or a gated clock
that reaches anything other than a register's clock, fails the script, as does a
register on any clock other than clk_core. Multiclock would model the same cell with
a step for each half period, at twice the depth.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each mutant: its number in sign-off's draw, its place there, the text it changes on
# that line or in the span of lines from there (found exactly once), the units kept
# whole, the registers that may differ, invariants over them in terms of gold_/gate_
# wires, and the induction depth.
MUTANTS = {
    "line_read": {
        "what": "lce_line_store: vec_we stuck at 0 in the vector read enable",
        "number": 12,
        "place": "rtl/lce_line_store.sv:55",
        "old": "~vec_we",
        "new": "~1'b0",
        "keep": ["lce_search", "lce_line_store"],
        "differ": [r"vec_rdata", r"u_line\.vec_read"],
        "invariants": [],
        "depth": 6,
    },
    "bidir_done_reset": {
        "what": "lce_search: reset value of ctx_bidir_done stuck at 1",
        "number": 95,
        "place": "rtl/lce_search.sv:1201",
        "old": "ctx_bidir_done[c]   <= 1'b0;",
        "new": "ctx_bidir_done[c]   <= 1'b1;",
        # The draw places it at the reset branch's condition, twelve lines above.
        "span": 13,
        "keep": ["lce_search", "lce_in_stream"],
        "differ": [r"u_search\.ctx_bidir_done\[\d\]"],
        # A context whose flag differs has not been fetched since the reset. Rows reach
        # only a context that waits for them, because the parser's buffer follows the
        # search's by one block_rows_done pulse.
        "invariants": [
            "(gold_ctx_bidir_done[{c}] == gate_ctx_bidir_done[{c}]) "
            "| ((gold_ctx_state[{c}] == 2'd0) & ~gold_ctx_bidir_issued[{c}])".format(c=c)
            for c in (0, 1)
        ] + [
            "~gold_rows_done | ((gold_blk_buf == gold_rec_buf) & (gold_next_buf != gold_rec_buf) "
            "& (gold_ctx_state[gold_blk_buf] == 2'd2))",
            "gold_rows_done | (gold_next_buf == gold_rec_buf)",
        ],
        # A register that drives another unit's input may take that input's name.
        "views": {
            "ctx_bidir_done": r"u_search\.ctx_bidir_done\[(\d)\]",
            "ctx_state": r"u_search\.ctx_state\[(\d)\]",
            "ctx_bidir_issued": r"u_search\.ctx_bidir_issued\[(\d)\]",
            "rows_done": r"u_(?:in|search)\.blk_rows_done",
            "blk_buf": r"u_(?:in|search)\.blk_buf",
            "next_buf": r"u_(?:in|search)\.next_buf",
            "rec_buf": r"u_search\.rec_buf",
        },
        "depth": 3,
    },
    # Not a survivor: the first pass of a backward search no longer restarts the
    # running best, which changes results. The proof must fail on it.
    "bad_best_first": {
        "what": "lce_best: pass_first ignored in the backward update (changes outputs)",
        "place": "rtl/lce_best.sv:201",
        "old": "= stage2_first",
        "new": "= ((r == 1) ? 1'b0 : stage2_first)",
        "keep": ["lce_best"],
        "differ": [],
        "invariants": [],
        "depth": 6,
    },
    # Not a survivor either: the backward best's clock gate no longer opens for a
    # result. A fold that lost the gate's enable would prove it.
    "bad_best_gate": {
        "what": "lce_best: the backward best's clock gate kept shut after reset (changes outputs)",
        "place": "rtl/lce_best.sv:206",
        "old": "(result_here | ~rst_n)",
        "new": "((r == 1) ? ~rst_n : (result_here | ~rst_n))",
        "keep": ["lce_best"],
        "differ": [],
        "invariants": [],
        "depth": 6,
    },
    # Release 1.4's draw, on the gated copy of 1.2's sources
    "gate_rec_next_open": {
        "what": "lce_search: rec_loaded stuck at 1 in the enable of the rec_number_next clock gate",
        "number": 2,
        "place": "rtl/lce_search.sv:306",
        "old": "(rec_loaded | ~rst_n)",
        "new": "(1'b1 | ~rst_n)",
        "keep": ["lce_search"],
        "differ": [],
        # rec_number moves only on the edge after which rec_loaded is high, so with the
        # gate shut rec_number_next already holds rec_number + 1. The first step is
        # excluded because the start of zeros precedes the reset.
        "invariants": [
            "(reset_edges == 2'd0) | gold_rec_loaded | (gold_rec_number_next == gold_rec_number + 16'd1)",
        ],
        "views": {
            "rec_loaded": r"u_search\.rec_loaded",
            "rec_number": r"u_search\.rec_number",
            "rec_number_next": r"u_search\.rec_number_next",
        },
        "depth": 2,
    },
    # The draw changes one inlined copy of lce_bits, the one for diff_y in lane 5: a
    # magnitude from 128 to 255 then gives a length of 0 instead of 8. No input reaches
    # it, because every vector in the engine is in the window's range, so |diff_y| <= 111.
    # That range is kept by the loop through the lanes, lce_best and the line vector
    # SRAM, which no cut of this miter holds, so the miter keeps lce_lane_feed alone and
    # assumes the bound on gold's diff_y. bound.py proves exactly these assumptions on the
    # same register of the unmutated design first, and the proof fails unless it holds.
    "lane_bits_length": {
        "what": "lce_lane_feed: bit 3 of the Exp-Golomb length of diff_y stuck at 0 in lane 5",
        "number": 13,
        "place": "rtl/lce_lane_feed.sv:188",
        "old": "6'(lce_bits(diff_y))",
        "new": "6'(((l == 5) && (((diff_y[8] ? 9'(-diff_y) : 9'(diff_y)) & 9'h180) == 9'h080)) "
               "? 5'd1 : lce_bits(diff_y))",
        "keep": ["lce_lane_feed"],
        "differ": [],
        "invariants": [],
        "views": {"diff_y": r"u_feed\.diff_y"},
        "assumptions": ["($signed(gold_diff_y) >= -9'sd127) && ($signed(gold_diff_y) <= 9'sd127)"],
        "bound": "lane_bits_length",
        # Yices had not shown the lane feed's sample shifter equal in the two copies after
        # ten minutes, so cells and registers of the two copies with the same inputs are
        # merged first. Both copies start from zeros, so a merge changes no behaviour.
        "merge": True,
        "depth": 6,
    },
}

# 1.1's survivors again in 1.4's draw, at their places in the gated copy
MUTANTS["line_read_14"] = dict(MUTANTS["line_read"], number=11)
MUTANTS["bidir_done_reset_14"] = dict(MUTANTS["bidir_done_reset"], number=95, place="rtl/lce_search.sv:1338", span=11)

# Not a survivor: the rec_number_next gate kept shut after reset, so the record number
# stops at 1 from a frame's third record on. The proof must fail on it.
MUTANTS["bad_rec_next_shut"] = dict(
    MUTANTS["gate_rec_next_open"], new="(1'b0 | ~rst_n)",
    what="lce_search: the rec_number_next clock gate kept shut after reset (changes outputs)")
del MUTANTS["bad_rec_next_shut"]["number"]

# Not a survivor: a difference of magnitude 1 in lane 5 loses bit 0 of its length, which
# the bound on diff_y allows. The proof must fail on it with the bound proved.
MUTANTS["bad_lane_bits_one"] = dict(
    MUTANTS["lane_bits_length"],
    new="6'(((l == 5) && ((diff_y[8] ? 9'(-diff_y) : 9'(diff_y)) == 9'd1)) ? 5'd1 : lce_bits(diff_y))",
    what="lce_lane_feed: bit 0 of the Exp-Golomb length of diff_y stuck at 0 in lane 5 (changes outputs)")
del MUTANTS["bad_lane_bits_one"]["number"]

KIT_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
              "tb/models/INVx1_ASAP7_75t_R.v", "tb/models/AO22x1_ASAP7_75t_R.v"]


def inside(source, name):
    """A file of the source root's design.json, which a copy may list with its own path in front."""
    parts = Path(name).parts
    for start in range(len(parts)):
        if (source / Path(*parts[start:])).is_file():
            return source / Path(*parts[start:])
    sys.exit("FAIL  {} of design.json is not found in {}".format(name, source))


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


GATE_MODULES = ("lce_clock_gate", "ICGx1_ASAP7_75t_R")


def gates_inside(modules, keep):
    kept = [m.split("$", 1)[1] + "." for m in modules if "$" in m and m.split("$")[0] in keep]
    return [m for m in modules if "$" in m and m.split("$")[0] in GATE_MODULES
            and any(m.split("$", 1)[1].startswith(k) for k in kept)]


def cut_modules(modules, top, keep):
    gates = gates_inside(modules, keep)
    return [m for m in modules if m != top and m.split("$")[0] not in keep and m not in gates]


FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe")


def clock_problems(path, name):
    """Clocks of the copy's registers that the proof would not model as they are."""
    module = json.loads(path.read_text())["modules"][name]
    inputs = {bit: port for port, entry in module["ports"].items() if entry["direction"] == "input"
              for bit in entry["bits"]}
    problems = set()
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["CLK"]:
            port = inputs.get(bit)
            if port == "clk_core":
                continue
            problems.add("a register is clocked by {}, not clk_core".format(
                "the cut units' output " + port if port else "an internal net"))
    return sorted(problems)


def yosys_scripts(files, top, keep, name, modules, models):
    cut = cut_modules(modules, top, keep)
    read = [
        "read_slang --top {} --keep-hierarchy --ignore-assertions --ignore-timing --compat vcs "
        "-I{} {}".format(top, models / "tb/models", " ".join(str(f) for f in files)),
    ]
    read += ["blackbox {}".format(re.sub(r"([\[\]$.])", r"\\\1", m)) for m in cut]
    read += [
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_json {}_flat.json".format(name),
    ]
    finish = [
        "read_json {}_enabled.json".format(name),
        "hierarchy -top {}".format(top),
        "opt_clean",
        "setundef -zero -init",
        "expose -evert -dff {}".format(top),
        "rename {} {}".format(top, name),
        "hierarchy -top {} -purge_lib".format(name),
        "opt_clean",
        "write_rtlil {}.il".format(name),
        "write_json {}.json".format(name),
    ]
    return "\n".join(read) + "\n", "\n".join(finish) + "\n"


def binary(value, width=32):
    return format(value, "0{}b".format(width))


def fold_gates(source, target, top):
    """Turns each kept clock gate into load enables of the registers on its gated clock."""
    design = json.loads(source.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    clock = module["ports"]["clk_core"]["bits"][0]
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell_name
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    latches = {name: cell for name, cell in cells.items() if cell["type"] == "$dlatch"}
    gated = {}
    for name, cell in latches.items():
        if cell["connections"]["EN"] != [clock] or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            sys.exit("FAIL  the latch {} is not a clock gate's latch on clk_core".format(name))
        enable = cell["connections"]["D"][0]
        feeder = cells.get(drivers.get(enable))
        # The latch's data is a mux that the process made of "if (!CLK)".
        if feeder and feeder["type"] == "$mux" and feeder["connections"]["S"] == [clock]:
            enable = feeder["connections"]["A"][0]
        state = cell["connections"]["Q"][0]
        ands = [n for n, c in cells.items() if c["type"] == "$and"
                and sorted(map(str, c["connections"]["A"] + c["connections"]["B"])) == sorted(map(str, [clock, state]))]
        if len(ands) != 1:
            sys.exit("FAIL  the clock gate latch {} does not drive exactly one AND with clk_core".format(name))
        gated[cells[ands[0]]["connections"]["Y"][0]] = (enable, name, ands[0])

    loads = 0
    for name, cell in list(cells.items()):
        for port, bits in list(cell["connections"].items()):
            if cell["port_directions"].get(port) != "input" or not any(bit in gated for bit in bits):
                continue
            if port != "CLK" or cell["type"] not in ("$dff", "$dffe", "$adff", "$adffe"):
                sys.exit("FAIL  a gated clock reaches {} pin {} of {}, not a register's clock".format(
                    cell["type"], port, name))
            enable = gated[bits[0]][0]
            cell["connections"]["CLK"] = [clock]
            if cell["type"] in ("$dffe", "$adffe"):
                own = cell["connections"]["EN"][0]
                if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                    inverted = next_bit
                    next_bit += 1
                    cells["fold_not_{}".format(inverted)] = {
                        "hide_name": 1, "type": "$not", "attributes": {},
                        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                        "port_directions": {"A": "input", "Y": "output"},
                        "connections": {"A": [own], "Y": [inverted]}}
                    own = inverted
                both = next_bit
                next_bit += 1
                cells["fold_and_{}".format(both)] = {
                    "hide_name": 1, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                                   "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [own], "B": [enable], "Y": [both]}}
                cell["connections"]["EN"] = [both]
            else:
                cell["type"] += "e"
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            loads += 1

    for enable, latch, gate in gated.values():
        del cells[latch]
        del cells[gate]
    for port in module["ports"].values():
        if any(bit in gated for bit in port["bits"]):
            sys.exit("FAIL  a gated clock reaches a port of the top")
    target.write_text(json.dumps(design))
    return len(gated), loads


def module_list(files, top, work, models):
    script = work / "list.ys"
    script.write_text("read_slang --top {} --keep-hierarchy --ignore-assertions --ignore-timing --compat vcs "
                      "-I{} {}\nwrite_json modules.json\n".format(top, models / "tb/models", " ".join(map(str, files))))
    if run(["yosys", "-q", "-s", str(script)], work / "list.log", work) != 0:
        sys.exit("FAIL  the RTL does not read (see {})".format(work / "list.log"))
    return list(json.loads((work / "modules.json").read_text())["modules"])


def ports(path, name):
    module = json.loads(path.read_text())["modules"][name]
    return {port: (entry["direction"], len(entry["bits"])) for port, entry in module["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def miter(gold, gate, mutant):
    """The harness: shared inputs, common start under reset, equal outputs except those allowed to differ."""
    differ = [re.compile(pattern) for pattern in mutant["differ"]]
    inputs = sorted(p for p, (d, _) in gold.items() if d == "input")
    if sorted(p for p, (d, _) in gate.items() if d == "input") != inputs:
        sys.exit("FAIL  the two copies have different inputs: {}".format(
            sorted(set(gold) ^ set(gate))))
    outputs = sorted(p for p, (d, _) in gold.items() if d == "output" and p in gate)
    lost = sorted(p for p, (d, _) in gold.items() if d == "output" and p not in gate)
    compared = [p for p in outputs if not any(r.fullmatch(p) for r in differ)]
    allowed = [p for p in outputs if p not in compared]
    for port in lost:
        if not any(r.fullmatch(port) for r in differ) and "." not in port:
            sys.exit("FAIL  the mutant lost the output {}".format(port))

    clocks = [p for p in inputs if p in ("clk_core", "clk_cfg")]
    resets = [p for p in inputs if re.fullmatch(r"u_rst_core\.rst_n|u_rst_core\.rst_out_n|u_rst_core\..*", p)
              and gold[p][1] == 1 and p.endswith("_n")]
    lines = ["module miter ("]
    lines += ["  input wire [{}:0] {},".format(gold[p][1] - 1, escaped(p)) for p in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");"]
    for side, table in (("gold", gold), ("gate", gate)):
        own = sorted(p for p, (d, _) in table.items() if d == "output")
        for p in own:
            lines.append("  wire [{}:0] {};".format(table[p][1] - 1, escaped(side + "." + p)))
        connections = ["    .{}({})".format(escaped(p), escaped(p)) for p in inputs]
        connections += ["    .{}({})".format(escaped(p), escaped(side + "." + p)) for p in own]
        lines += ["  {} u_{} (".format(side, side), ",\n".join(connections), "  );"]

    # Views of registers named in the invariants: a pair of contexts, or one register
    for view, pattern in mutant.get("views", {}).items():
        regex = re.compile(pattern)
        found = {}
        for p in outputs + lost:
            match = regex.fullmatch(p)
            if match:
                found[int(match.group(1)) if regex.groups else None] = p
        if sorted(found, key=str) != ([0, 1] if regex.groups else [None]):
            sys.exit("FAIL  the invariant's register {} is not exposed as expected: {}".format(view, found))
        width = gold[next(iter(found.values()))][1]
        # A register that the mutant leaves unused is gone from its copy, which then has
        # no view of it.
        for side, table in (("gold", gold), ("gate", gate)):
            if any(p not in table for p in found.values()):
                continue
            if regex.groups:
                lines.append("  wire [{}:0] {}_{} [0:1];".format(width - 1, side, view))
                for index, p in sorted(found.items()):
                    lines.append("  assign {}_{}[{}] = {};".format(side, view, index, escaped(side + "." + p)))
            else:
                lines.append("  wire [{}:0] {}_{} = {};".format(width - 1, side, view, escaped(side + "." + found[None])))

    # The reset is held over the first two clk_core edges.
    lines += ["  reg [1:0] reset_edges = 2'd0;",
              "  always @(posedge clk_core) if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;"]
    lines += ["  always @* begin"]
    lines += ["    assume (scan_en == 1'b0);", "    assume (scan_mode == 1'b0);"]
    lines += ["    if ($initstate) begin"]
    lines += ["      assume ({} == {});".format(escaped("gold." + p), escaped("gate." + p)) for p in outputs]
    lines += ["    end"]
    lines += ["    if (reset_edges != 2'd2) begin"]
    lines += ["      assume ({} == 1'b0);".format(escaped(p)) for p in resets]
    lines += ["    end"]
    lines += ["    assume ({});".format(text) for text in mutant.get("assumptions", [])]
    lines += ["    assert ({} == {});".format(escaped("gold." + p), escaped("gate." + p)) for p in compared]
    lines += ["    assert ({});".format(text) for text in mutant["invariants"]]
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines), compared, allowed, resets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("work", type=Path)
    parser.add_argument("--src", type=Path, default=ROOT,
                        help="source root holding design.json and the RTL (default: the project's)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the solver, after which the proof fails")
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    if mutant.get("assumptions"):
        proved = MUTANTS[mutant["bound"]]
        if (proved["assumptions"], proved["views"]) != (mutant["assumptions"], mutant["views"]):
            print("FAIL  {}: its assumptions differ from those that bound.py proves".format(args.mutant))
            return 1
        bound = [sys.executable, str(Path(__file__).with_name("bound.py")), mutant["bound"], str(args.work),
                 "--src", str(args.src), "--timeout", str(args.timeout)]
        if subprocess.run(bound).returncode != 0:
            print("FAIL  {}: the bound that the proof assumes is not proved".format(args.mutant))
            return 1
    work = args.work.resolve() / args.mutant
    shutil.rmtree(work, ignore_errors=True)
    (work / "gate_rtl").mkdir(parents=True)

    source = args.src.resolve()
    design = json.loads((source / "design.json").read_text())
    models = source if all((source / f).is_file() for f in KIT_MODELS) else ROOT
    files = [inside(source, f) for f in design["files"]] + [models / f for f in KIT_MODELS]
    path, line = mutant["place"].rsplit(":", 1)
    lines = (source / path).read_text().split("\n")
    span = range(int(line) - 1, min(int(line) - 1 + mutant.get("span", 1), len(lines)))
    hits = [number for number in span for _ in range(lines[number].count(mutant["old"]))]
    if len(hits) != 1:
        sys.exit("FAIL  {}: the text to change is found {} times in {} line(s) from {}, not once".format(
            args.mutant, len(hits), len(span), mutant["place"]))
    lines[hits[0]] = lines[hits[0]].replace(mutant["old"], mutant["new"])
    changed = work / "gate_rtl" / Path(path).name
    changed.write_text("\n".join(lines))
    if source / path not in files:
        sys.exit("FAIL  {}: {} is not one of the design's files in {}".format(args.mutant, path, source))
    gate_files = [changed if f == source / path else f for f in files]

    modules = module_list(files, design["top"], work, models)
    for name, sources in (("gold", files), ("gate", gate_files)):
        read, finish = yosys_scripts(sources, design["top"], mutant["keep"], name, modules, models)
        (work / (name + "_read.ys")).write_text(read)
        (work / (name + ".ys")).write_text(finish)
        if run(["yosys", "-q", "-s", name + "_read.ys"], work / (name + "_read.log"), work) != 0:
            sys.exit("FAIL  {}: yosys failed on the {} copy (see {})".format(args.mutant, name, work / (name + "_read.log")))
        folded = fold_gates(work / (name + "_flat.json"), work / (name + "_enabled.json"), design["top"])
        if run(["yosys", "-q", "-s", name + ".ys"], work / (name + ".log"), work) != 0:
            sys.exit("FAIL  {}: yosys failed on the {} copy (see {})".format(args.mutant, name, work / (name + ".log")))
        problems = clock_problems(work / (name + ".json"), name)
        if problems:
            sys.exit("FAIL  {}: in the {} copy, {}".format(args.mutant, name, "; ".join(problems)))

    text, compared, allowed, resets = miter(ports(work / "gold.json", "gold"), ports(work / "gate.json", "gate"), mutant)
    if not resets:
        sys.exit("FAIL  {}: no core reset input found among the cut units' outputs".format(args.mutant))
    (work / "miter.sv").write_text(text)
    (work / "prove.sby").write_text("\n".join([
        "[options]", "mode prove", "depth {}".format(mutant["depth"]),
        "multiclock off", "timeout {}".format(args.timeout), "",
        "[engines]", mutant.get("engine", "smtbmc yices"), "",
        "[script]", "read_rtlil gold.il", "read_rtlil gate.il", "read_verilog -formal miter.sv",
        "prep -top miter"] + (["flatten", "opt_merge", "opt_clean"] if mutant.get("merge") else []) + [
        "",
        "[files]", str(work / "gold.il"), str(work / "gate.il"), str(work / "miter.sv"), ""]))
    started = time.monotonic()
    status = run(["sby", "-f", "prove.sby"], work / "sby.log", work)
    seconds = time.monotonic() - started
    verdict = (work / "prove" / "status").read_text().split()[0] if (work / "prove" / "status").is_file() else "ERROR"
    print("{}: {}{}".format(args.mutant, mutant["what"],
                            ", number {} of the draw".format(mutant["number"]) if "number" in mutant else ""))
    print("  {} outputs and registers compared, {} allowed to differ ({}), {} invariants, {} assumptions, "
          "reset at the start on {}".format(len(compared), len(allowed), ", ".join(allowed) or "none",
                                            len(mutant["invariants"]), len(mutant.get("assumptions", [])),
                                            ", ".join(resets)))
    print("  {} clock gates kept and folded into the enables of {} registers".format(*folded))
    if status == 0 and verdict == "PASS":
        method = "PDR" if "pdr" in mutant.get("engine", "") else "{}-induction".format(mutant["depth"])
        print("PASS  {}: proved by {} in {:.0f} s: the mutant changes no output".format(args.mutant, method, seconds))
        return 0
    print("FAIL  {}: sby says {} after {:.0f} s (see {})".format(args.mutant, verdict, seconds, work / "sby.log"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
