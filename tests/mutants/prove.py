#!/usr/bin/env python3
"""Proves with SymbiYosys that a mutant of the RTL changes no output of yecla_lce.

The design and its mutant are built from the same sources, one text change apart. In
both, the units that the mutant cannot reach are cut out, and their outputs become
inputs that the two copies share, while their inputs and every remaining register
are compared. Both copies start from zeros, as in the sign-off's own mutant proofs,
with the core reset held over the first two clk_core edges, and k-induction must
prove every comparison for all time. An unfinished proof fails like a
counterexample.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each mutant: the file, the text it changes (found exactly once), the units kept
# whole, the registers that may differ, invariants over them in terms of gold_/gate_
# wires, and the induction depth.
MUTANTS = {
    "best_valid": {
        "what": "lce_best: pass_best.valid stuck at 1 in the backward update",
        "file": "rtl/lce_best.sv",
        "old": "& (stage2_first\n                     | (pass_best.valid\n",
        "new": "& (stage2_first\n                     | (((r == 1) ? 1'b1 : pass_best.valid)\n",
        "keep": ["lce_best"],
        "differ": [],
        "invariants": [],
        "multiclock": True,
        "depth": 12,
    },
    "line_read": {
        "what": "lce_line_store: ~vec_we stuck at 1 in the vector read enable",
        "file": "rtl/lce_line_store.sv",
        "old": "vec_read <= vec_ce & ~vec_we;",
        "new": "vec_read <= vec_ce & 1'b1;",
        "keep": ["lce_search", "lce_line_store"],
        "differ": [r"u_line\.vec_rdata", r"u_line\.vec_read", r"u_search\.vec_rdata"],
        "invariants": [],
        "multiclock": False,
        "depth": 6,
    },
    "bidir_done_reset": {
        "what": "lce_search: reset value of ctx_bidir_done stuck at 1",
        "file": "rtl/lce_search.sv",
        "old": "        ctx_bidir_done[c]   <= 1'b0;\n      end else begin",
        "new": "        ctx_bidir_done[c]   <= 1'b1;\n      end else begin",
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
        "views": {
            "ctx_bidir_done": r"u_search\.ctx_bidir_done\[(\d)\]",
            "ctx_state": r"u_search\.ctx_state\[(\d)\]",
            "ctx_bidir_issued": r"u_search\.ctx_bidir_issued\[(\d)\]",
            "rows_done": r"u_in\.blk_rows_done",
            "blk_buf": r"u_in\.blk_buf",
            "next_buf": r"u_in\.next_buf",
            "rec_buf": r"u_search\.rec_buf",
        },
        "multiclock": False,
        "depth": 3,
    },
    # Not a survivor: the first pass of a backward search no longer restarts the
    # running best, which changes results. The proof must fail on it.
    "bad_best_first": {
        "what": "lce_best: pass_first ignored in the backward update (changes outputs)",
        "file": "rtl/lce_best.sv",
        "old": "& (stage2_first\n",
        "new": "& (((r == 1) ? 1'b0 : stage2_first)\n",
        "keep": ["lce_best"],
        "differ": [],
        "invariants": [],
        "multiclock": True,
        "depth": 12,
    },
}

KIT_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
              "tb/models/INVx1_ASAP7_75t_R.v", "tb/models/AO22x1_ASAP7_75t_R.v"]


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def cut_modules(modules, top, keep):
    return [m for m in modules if m != top and m.split("$")[0] not in keep]


def gates_inside(modules, top, keep):
    """Clock gates cut out of a kept unit, whose registers then need a clock of their own."""
    kept = [m.split("$", 1)[1] + "." for m in modules if "$" in m and m.split("$")[0] in keep]
    return [m for m in cut_modules(modules, top, keep)
            if m.split("$")[0] in ("lce_clock_gate", "ICGx1_ASAP7_75t_R") and any(m.split("$", 1)[1].startswith(k) for k in kept)]


def yosys_script(files, top, keep, name, modules):
    cut = cut_modules(modules, top, keep)
    lines = [
        "read_slang --top {} --keep-hierarchy --ignore-assertions --ignore-timing --compat vcs "
        "-I{} {}".format(top, ROOT / "tb/models", " ".join(str(f) for f in files)),
    ]
    lines += ["blackbox {}".format(re.sub(r"([\[\]$.])", r"\\\1", m)) for m in cut]
    lines += [
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "setundef -zero -init",
        "expose -evert -dff {}".format(top),
        "rename {} {}".format(top, name),
        "hierarchy -top {} -purge_lib".format(name),
        "opt_clean",
        "write_rtlil {}.il".format(name),
        "write_json {}.json".format(name),
    ]
    return "\n".join(lines) + "\n"


def module_list(files, top, work):
    script = work / "list.ys"
    script.write_text("read_slang --top {} --keep-hierarchy --ignore-assertions --ignore-timing --compat vcs "
                      "-I{} {}\nwrite_json modules.json\n".format(top, ROOT / "tb/models", " ".join(map(str, files))))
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
        for p in outputs:
            lines.append("  wire [{}:0] {};".format(table[p][1] - 1, escaped(side + "." + p)))
        connections = ["    .{}({})".format(escaped(p), escaped(p)) for p in inputs]
        connections += ["    .{}({})".format(escaped(p), escaped(side + "." + p)) for p in outputs]
        lines += ["  {} u_{} (".format(side, side), ",\n".join(connections), "  );"]

    # Views of registers named in the invariants: a pair of contexts, or one register
    for view, pattern in mutant.get("views", {}).items():
        regex = re.compile(pattern)
        found = {}
        for p in outputs:
            match = regex.fullmatch(p)
            if match:
                found[int(match.group(1)) if regex.groups else None] = p
        if sorted(found, key=str) != ([0, 1] if regex.groups else [None]):
            sys.exit("FAIL  the invariant's register {} is not exposed as expected: {}".format(view, found))
        width = gold[next(iter(found.values()))][1]
        for side in ("gold", "gate"):
            if regex.groups:
                lines.append("  wire [{}:0] {}_{} [0:1];".format(width - 1, side, view))
                for index, p in sorted(found.items()):
                    lines.append("  assign {}_{}[{}] = {};".format(side, view, index, escaped(side + "." + p)))
            else:
                lines.append("  wire [{}:0] {}_{} = {};".format(width - 1, side, view, escaped(side + "." + found[None])))

    # The reset is held over the first two clk_core edges.
    lines += ["  reg [1:0] reset_edges = 2'd0;",
              "  always @(posedge clk_core) if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;"]
    # With several clocks the solver steps half periods, and clk_core toggles at each.
    if mutant["multiclock"]:
        lines += ["  reg clock_before;", "  always @($global_clock) clock_before <= clk_core;",
                  "  always @* if (!$initstate) assume (clk_core != clock_before);"]
    lines += ["  always @* begin"]
    lines += ["    assume (scan_en == 1'b0);", "    assume (scan_mode == 1'b0);"]
    lines += ["    if ($initstate) begin"]
    lines += ["      assume ({} == {});".format(escaped("gold." + p), escaped("gate." + p)) for p in outputs]
    lines += ["    end"]
    lines += ["    if (reset_edges != 2'd2) begin"]
    lines += ["      assume ({} == 1'b0);".format(escaped(p)) for p in resets]
    lines += ["    end"]
    lines += ["    assert ({} == {});".format(escaped("gold." + p), escaped("gate." + p)) for p in compared]
    lines += ["    assert ({});".format(text) for text in mutant["invariants"]]
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines), compared, allowed, resets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("work", type=Path)
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    work = args.work.resolve() / args.mutant
    shutil.rmtree(work, ignore_errors=True)
    (work / "gate_rtl").mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / f for f in design["files"]] + [ROOT / f for f in KIT_MODELS]
    source = (ROOT / mutant["file"]).read_text()
    if source.count(mutant["old"]) != 1:
        sys.exit("FAIL  {}: the text to change is found {} times in {}, not once".format(
            args.mutant, source.count(mutant["old"]), mutant["file"]))
    changed = work / "gate_rtl" / Path(mutant["file"]).name
    changed.write_text(source.replace(mutant["old"], mutant["new"]))
    gate_files = [changed if f == ROOT / mutant["file"] else f for f in files]

    modules = module_list(files, design["top"], work)
    gates = gates_inside(modules, design["top"], mutant["keep"])
    if gates and not mutant["multiclock"]:
        sys.exit("FAIL  {}: the kept units hold clock gates ({}), which need multiclock".format(args.mutant, gates[0]))
    for name, sources in (("gold", files), ("gate", gate_files)):
        (work / (name + ".ys")).write_text(yosys_script(sources, design["top"], mutant["keep"], name, modules))
        if run(["yosys", "-q", "-s", name + ".ys"], work / (name + ".log"), work) != 0:
            sys.exit("FAIL  {}: yosys failed on the {} copy (see {})".format(args.mutant, name, work / (name + ".log")))

    text, compared, allowed, resets = miter(ports(work / "gold.json", "gold"), ports(work / "gate.json", "gate"), mutant)
    if not resets:
        sys.exit("FAIL  {}: no core reset input found among the cut units' outputs".format(args.mutant))
    (work / "miter.sv").write_text(text)
    (work / "prove.sby").write_text("\n".join([
        "[options]", "mode prove", "depth {}".format(mutant["depth"]),
        "multiclock {}".format("on" if mutant["multiclock"] else "off"), "",
        "[engines]", mutant.get("engine", "smtbmc yices"), "",
        "[script]", "read_rtlil gold.il", "read_rtlil gate.il", "read_verilog -formal miter.sv",
        "prep -top miter", "",
        "[files]", str(work / "gold.il"), str(work / "gate.il"), str(work / "miter.sv"), ""]))
    status = run(["sby", "-f", "prove.sby"], work / "sby.log", work)
    verdict = (work / "prove" / "status").read_text().split()[0] if (work / "prove" / "status").is_file() else "ERROR"
    print("{}: {}".format(args.mutant, mutant["what"]))
    print("  {} outputs and registers compared, {} allowed to differ ({}), {} invariants, reset at the start on {}".format(
        len(compared), len(allowed), ", ".join(allowed) or "none", len(mutant["invariants"]), ", ".join(resets)))
    if status == 0 and verdict == "PASS":
        method = "PDR" if "pdr" in mutant.get("engine", "") else "{}-induction".format(mutant["depth"])
        print("PASS  {}: proved by {}: the mutant changes no output".format(args.mutant, method))
        return 0
    print("FAIL  {}: sby says {} (see {})".format(args.mutant, verdict, work / "sby.log"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
