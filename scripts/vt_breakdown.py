#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage."""

import argparse
import os
import re
import sys

# ASAP7 cell names end in the flavour: _SL, _L or _R.
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOW_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "yecla_lce.cfg.tcl")


def cells_of_def(text):
    """Instance and master of each component."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def cells_of_verilog(text):
    text = re.sub(r"//.*", "", text)
    body = text.split(");", 1)[1] if ");" in text else text
    cells = []
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign", "endmodule", "module", "reg"):
            cells.append((words[1].lstrip("\\"), words[0]))
    return cells


def spare_prefix(path):
    with open(path) as config:
        match = re.search(r"^set spare_prefix (\S+)", config.read(), re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="largest share of SLVT cells, percent")
    parser.add_argument("--rvt-min", type=float, default=30.0, help="smallest share of RVT cells, percent")
    parser.add_argument("--config", default=FLOW_CONFIG, help="flow settings that give spare_prefix")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        print(f"vt breakdown: cannot read {args.design}: {error}")
        return 2
    prefix = spare_prefix(args.config)
    if prefix is None:
        print(f"vt breakdown: {args.config} gives no spare_prefix")
        return 2
    is_def = re.search(r"^DESIGN\s", text, re.M) is not None
    cells = cells_of_def(text) if is_def else cells_of_verilog(text)

    # Spare cells are counted with the rest, and listed by master.
    counts = {name: 0 for name, _ in FLAVOURS}
    other = {}
    spares = {}
    for instance, master in cells:
        if PHYSICAL.match(master):
            continue
        if instance.startswith(prefix):
            spares[master] = spares.get(master, 0) + 1
        for name, suffix in FLAVOURS:
            if master.endswith(suffix):
                counts[name] += 1
                break
        else:
            other[master] = other.get(master, 0) + 1
    total = sum(counts.values())
    if not total:
        print(f"vt breakdown: no standard cells found in {args.design}")
        return 2

    print(f"{'Vt':6} {'cells':>8} {'share':>7}")
    for name, _ in FLAVOURS:
        print(f"{name:6} {counts[name]:8d} {100.0 * counts[name] / total:6.1f}%")
    print(f"{'total':6} {total:8d}   (fill, decap and taps left out)")
    for master, count in sorted(other.items()):
        print(f"not counted: {count} {master}")
    spare_total = sum(spares.values())
    print(f"spare cells ({prefix}*) {spare_total}, {100.0 * spare_total / total:.2f}% of the total")
    for master, count in sorted(spares.items()):
        print(f"  {count:6d} {master}")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    failed = False
    if slvt > args.slvt_max:
        print(f"SLVT {slvt:.1f}% is over {args.slvt_max:g}%")
        failed = True
    if rvt < args.rvt_min:
        print(f"RVT {rvt:.1f}% is under {args.rvt_min:g}%")
        failed = True
    faster = sorted(master for master in spares if not master.endswith("_R"))
    if faster:
        print(f"spare cells not RVT: {', '.join(faster)}")
        failed = True
    print("vt breakdown: FAIL" if failed else "vt breakdown: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
