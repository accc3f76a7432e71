#!/usr/bin/env python3
"""Proves with SymbiYosys the bounds that a mutant proof of prove.py assumes.

A mutant whose change only shows outside a range that the engine never reaches is
proved in two parts. prove.py compares the mutant with the design on the kept units
and assumes the bound on a register of the design's copy, and this script proves
exactly those assumptions, read from prove.py's table, on the same register of the
unmutated design. It builds the design as prove.py builds a copy, with the same start
from zeros, the core reset held over the first two clk_core edges, scan held off and
the kept clock gates folded into load enables, and k-induction must prove the bound
together with the invariants that support it.

The vector loop keeps lce_search, lce_lane_feed, the lanes and lce_best whole, and
every other unit is cut, so its outputs are free. The lanes' costs are cut as well,
which only adds behaviour and removes the sum of absolute differences from the
problem. The line vector SRAM sits in a cut unit, so the proof assumes that the read
data's vertical components are in range and asserts the same of the write data at
every step. That is sound because the read data register loads a word written
through vec_wdata in an earlier cycle, or the zeros of the start, and a read never
returns the word written at the same edge: the first step with a component out of
range cannot be a read, and every other step is covered by the proof.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import prove

VY_MIN = -56
VY_MAX = 55


def window_y(text):
    return "in_window_y({})".format(text)


def chain_invariants(r):
    chain = "u_search.g_chain[{}].".format(r)
    stage = "{{u_search.ch_stage}}[{}:{}]".format(2 * r + 1, 2 * r)
    found = [window_y("{{{}{}".format(chain, name)) for name in (
        "top_word}[15:8]", "right_word}[15:8]", "low_y}", "high_y}", "seed_list}[15:8]",
        "seed_vector}[15:8]", "seed_vy}", "pass_vy}", "centre_y}")]
    found += [window_y("{{{}seeds}}[{}:{}]".format(chain, 16 * k + 15, 16 * k + 8)) for k in range(5)]
    found += [
        "{{{0}centre_iy}} == {{{0}centre_y}}[7:1]".format(chain),
        "{} != 2'd3".format(stage),
        "~{{u_search.ch_final_issued}}[{}] | ({} == 2'd2)".format(r, stage),
    ]
    # A table row outside the window stays in the table, and only its pass mask bits
    # keep it from issue: two bits a row at the integer stage (seven lanes), three at
    # the half-pel stage.
    for i in range(3):
        found.append(
            "(({0} == 2'd1) ? ({{{1}remaining}}[{2}:{3}] == 2'd0) "
            ": ({0} == 2'd2) ? ({{{1}remaining}}[{4}:{5}] == 3'd0) : 1'b1) | {6}".format(
                stage, chain, 2 * i + 1, 2 * i, 3 * i + 2, 3 * i,
                window_y("{{{}table_vy}}[{}:{}]".format(chain, 8 * i + 7, 8 * i))))
    return found


def context_invariants(c, r):
    data = "u_search.g_ctx_data[{}].".format(c)
    return [window_y("{{{}g_final[{}].fvy}}".format(data, r))] + [
        window_y("{{{}{}}}[{}:{}]".format(data, name, 16 * r + 15, 16 * r + 8))
        for name in ("top", "topright", "colvec")]


# Each bound: the units kept whole, the wires cut to free values, the wires kept
# for the assumptions of prove.py, assumptions on cut units' outputs, the invariants
# that support the bound, and the induction depth. {name} is the design's register or
# input of that name, and a register that drives another unit's input may take that
# input's name (the lanes' out_vy is u_best.lane_vy). The depth spans a pass from issue to its result at the running
# best, since a result that reaches an idle chain is ruled out only by the issue.
BOUNDS = {
    "lane_bits_length": {
        "keep": ["lce_search", "lce_lane_feed", "lce_lane", "lce_best"],
        "cut": ["lane_out_cost"],
        "kept": ["u_feed.diff_y"],
        "assumptions": [window_y("{u_line.vec_rdata}[15:8]"), window_y("{u_line.vec_rdata}[31:24]")],
        "invariants": (
            [window_y("{u_feed.descriptor_vy}"), window_y("{u_feed.descriptor_pvy}"),
             window_y("{vec_wdata}[15:8]"), window_y("{vec_wdata}[31:24]"),
             window_y("{u_best.group_best[0]}[7:0]"), window_y("{u_best.group_best[0]}[46:39]"),
             window_y("{u_best.pass_best}[7:0]")]
            + [window_y("{{g_lane[{}].u_lane.candidate_vy}}".format(l)) for l in range(7)]
            + [window_y("{{u_best.lane_vy}}[{}:{}]".format(8 * l + 7, 8 * l)) for l in range(7)]
            + [window_y("{{u_search.best_vy}}[{}:{}]".format(8 * r + 7, 8 * r)) for r in range(2)]
            + [text for r in range(2) for text in chain_invariants(r)]
            + [text for c in range(2) for r in range(2) for text in context_invariants(c, r)]),
        "depth": 24,
    },
}

# Weakened producers, each of which the proof must refuse
CHANGES = {
    "half_row_open": {
        "what": "lce_search: the half-pel row above the window is no longer dropped",
        "place": "rtl/lce_search.sv:860",
        "old": "{centre_y != VY_MAX, 1'b1,",
        "new": "{1'b1, 1'b1,",
    },
}


def changed_files(files, source, change, work):
    path, line = change["place"].rsplit(":", 1)
    lines = (source / path).read_text().split("\n")
    if lines[int(line) - 1].count(change["old"]) != 1:
        sys.exit("FAIL  the text to change is not found once at {}".format(change["place"]))
    lines[int(line) - 1] = lines[int(line) - 1].replace(change["old"], change["new"])
    target = work / "changed_rtl" / Path(path).name
    target.parent.mkdir()
    target.write_text("\n".join(lines))
    if source / path not in files:
        sys.exit("FAIL  {} is not one of the design's files in {}".format(path, source))
    return [target if f == source / path else f for f in files]


def finish_script(top, bound):
    lines = ["read_json design_enabled.json", "hierarchy -top {}".format(top)]
    lines += ["cutpoint {}/w:{}".format(top, wire) for wire in bound["cut"]]
    lines += ["setattr -set keep 1 {}/w:{}".format(top, wire) for wire in bound["kept"]]
    lines += [
        "opt_clean",
        "setundef -zero -init",
        "expose -evert -dff {}".format(top),
        "rename {} design".format(top),
        "hierarchy -top design -purge_lib",
        "opt_clean",
        "write_rtlil design.il",
        "write_json design.json",
    ]
    return "\n".join(lines) + "\n"


def harness(ports, bound, targets):
    """The single copy under the same start and reset as prove.py's miter, with the bound asserted."""
    inputs = sorted(p for p, (d, _) in ports.items() if d == "input")
    outputs = sorted(p for p, (d, _) in ports.items() if d == "output")

    def expand(text):
        def wire(match):
            name = match.group(1)
            if name not in ports:
                sys.exit("FAIL  {} is not a register or input of the cut design".format(name))
            return prove.escaped(("d." if ports[name][0] == "output" else "") + name)
        return re.sub(r"\{([^{}]+)\}", wire, text)

    resets = [p for p in inputs if re.fullmatch(r"u_rst_core\..*_n", p) and ports[p][1] == 1]
    if not resets:
        sys.exit("FAIL  no core reset input found among the cut units' outputs")
    lines = ["module bound ("]
    lines += ["  input wire [{}:0] {},".format(ports[p][1] - 1, prove.escaped(p)) for p in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");"]
    lines += ["  wire [{}:0] {};".format(ports[p][1] - 1, prove.escaped("d." + p)) for p in outputs]
    connections = ["    .{}({})".format(prove.escaped(p), prove.escaped(p)) for p in inputs]
    connections += ["    .{}({})".format(prove.escaped(p), prove.escaped("d." + p)) for p in outputs]
    lines += ["  design u_design (", ",\n".join(connections), "  );"]
    lines += [
        "  function automatic in_window_y(input [7:0] value);",
        "    in_window_y = ($signed(value) >= {}) && ($signed(value) <= {});".format(VY_MIN, VY_MAX),
        "  endfunction",
        "  reg [1:0] reset_edges = 2'd0;",
        "  always @(posedge clk_core) if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;",
        "  always @* begin",
        "    assume (scan_en == 1'b0);",
        "    assume (scan_mode == 1'b0);",
        "    if (reset_edges != 2'd2) begin",
    ]
    lines += ["      assume ({} == 1'b0);".format(prove.escaped(p)) for p in resets]
    lines += ["    end"]
    lines += ["    assume ({});".format(expand(text)) for text in bound["assumptions"]]
    lines += ["    assert ({});".format(expand(text)) for text in targets + bound["invariants"]]
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines), resets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(BOUNDS))
    parser.add_argument("work", type=Path)
    parser.add_argument("--src", type=Path, default=prove.ROOT,
                        help="source root holding design.json and the RTL (default: the project's)")
    parser.add_argument("--change", choices=sorted(CHANGES), help="weaken a producer, which the proof must refuse")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the solver, after which the proof fails")
    args = parser.parse_args()
    bound = BOUNDS[args.mutant]
    mutant = prove.MUTANTS[args.mutant]
    name = args.mutant + "_bound" + ("_" + args.change if args.change else "")
    work = args.work.resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Design as prove.py builds it
    source = args.src.resolve()
    design = json.loads((source / "design.json").read_text())
    top = design["top"]
    models = source if all((source / f).is_file() for f in prove.KIT_MODELS) else prove.ROOT
    files = [prove.inside(source, f) for f in design["files"]] + [models / f for f in prove.KIT_MODELS]
    if args.change:
        files = changed_files(files, source, CHANGES[args.change], work)
    modules = prove.module_list(files, top, work, models)
    read, _ = prove.yosys_scripts(files, top, bound["keep"], "design", modules, models)
    (work / "design_read.ys").write_text(read)
    if prove.run(["yosys", "-q", "-s", "design_read.ys"], work / "design_read.log", work) != 0:
        sys.exit("FAIL  {}: yosys failed on the design (see {})".format(name, work / "design_read.log"))
    folded = prove.fold_gates(work / "design_flat.json", work / "design_enabled.json", top)
    (work / "design.ys").write_text(finish_script(top, bound))
    if prove.run(["yosys", "-q", "-s", "design.ys"], work / "design.log", work) != 0:
        sys.exit("FAIL  {}: yosys failed on the design (see {})".format(name, work / "design.log"))
    problems = prove.clock_problems(work / "design.json", "design")
    if problems:
        sys.exit("FAIL  {}: {}".format(name, "; ".join(problems)))
    ports = prove.ports(work / "design.json", "design")

    # prove.py's assumptions on gold's registers, asserted on the same registers here
    targets = []
    for text in mutant["assumptions"]:
        for view, pattern in mutant["views"].items():
            found = [p for p, (d, _) in ports.items() if d == "output" and re.fullmatch(pattern, p)]
            if len(found) != 1:
                sys.exit("FAIL  {}: the register {} is not exposed once: {}".format(name, view, found))
            text = re.sub(r"\bgold_{}\b".format(view), "{" + found[0] + "}", text)
        if "gold_" in text or "gate_" in text:
            sys.exit("FAIL  {}: the assumption {} names a register without a view".format(name, text))
        targets.append(text)

    text, resets = harness(ports, bound, targets)
    (work / "bound.sv").write_text(text)
    (work / "prove.sby").write_text("\n".join([
        "[options]", "mode prove", "depth {}".format(bound["depth"]),
        "multiclock off", "timeout {}".format(args.timeout), "",
        "[engines]", "smtbmc yices", "",
        "[script]", "read_rtlil design.il", "read_verilog -formal bound.sv", "prep -top bound", "",
        "[files]", str(work / "design.il"), str(work / "bound.sv"), ""]))
    started = time.monotonic()
    status = prove.run(["sby", "-f", "prove.sby"], work / "sby.log", work)
    seconds = time.monotonic() - started
    verdict = (work / "prove" / "status").read_text().split()[0] if (work / "prove" / "status").is_file() else "ERROR"
    print("{}: the bound assumed by the proof of {}{}".format(
        name, args.mutant, ", with " + CHANGES[args.change]["what"] if args.change else ""))
    print("  {} bound(s), {} invariants, {} assumptions on cut units, {} wires cut, reset at the start on {}".format(
        len(targets), len(bound["invariants"]), len(bound["assumptions"]), len(bound["cut"]), ", ".join(resets)))
    print("  {} clock gates kept and folded into the enables of {} registers".format(*folded))
    if status == 0 and verdict == "PASS":
        print("PASS  {}: proved by {}-induction in {:.0f} s".format(name, bound["depth"], seconds))
        return 0
    print("FAIL  {}: sby says {} after {:.0f} s (see {})".format(name, verdict, seconds, work / "sby.log"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
