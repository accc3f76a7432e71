#!/usr/bin/env python3
"""Each check of the splice run on an input with one fault."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SPLICE = Path(__file__).resolve().parents[2] / "scripts" / "eco_splice.py"
sys.path.insert(0, str(SPLICE.parent))
from eco_splice import CONNECTION, Def, connections, routing  # noqa: E402


def shift_first_point(text, after):
    """The text with the x of the first point behind the marker moved by 54 nm."""
    match = re.compile(r"\( (-?\d+) (-?\d+) \)").search(text, text.index(after))
    return text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("start", "patched", "routed", "nets", "drc", "work"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # A patch net with two pins or more, routed in several pieces, one on M3
    patch = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    routed = Def(args.routed)
    victim = next(name for name in patch
                  if len(CONNECTION.findall(connections(routed.nets[name]))) > 1
                  and routing(routed.nets[name]).count("NEW") > 1 and re.search(r"NEW M3 ", routed.nets[name]))
    entry = routed.nets[victim]
    routed_text = Path(args.routed).read_text()
    patched_text = Path(args.patched).read_text()
    pins = CONNECTION.findall(connections(entry))
    x, y = map(int, re.search(r"\+ ROUTED \S+ (?:TAPER )?\( (-?\d+) (-?\d+)", entry).groups())

    def with_entry(new_entry):
        return routed_text.replace(entry, new_entry, 1)

    # A net with wire on M5 in the start layout, listed and left unrouted
    start = Def(args.start)
    high = next(name for name, text in start.nets.items() if name not in patch and "NEW M5 " in text)
    unrouted = start.nets[high].split("\n      + ROUTED")[0].rstrip() + " ;\n"
    high_routed = routed_text.replace("\nEND NETS", "\n" + unrouted.rstrip("\n") + "\nEND NETS", 1)

    cases = [
        ("a patch net left out of the list", {"nets": "\n".join(patch[1:]) + "\n"},
         "nets outside the patch differ from the start layout"),
        ("a special net's wire moved", {"patched": shift_first_point(patched_text, "\nSPECIALNETS ")},
         "sections outside NETS differ from the start layout: SPECIALNETS"),
        ("a filler moved", {"patched": shift_first_point(patched_text, " FILLER")},
         "sections outside NETS differ from the start layout: COMPONENTS"),
        (f"a pin dropped from {victim} in the routed DEF",
         {"routed": with_entry(entry.replace(f"( {pins[-1][0]} {pins[-1][1]} )", "", 1))},
         "routed patch nets have other pins than in the patched DEF"),
        (f"{victim} on M5", {"routed": with_entry(entry.replace("NEW M3 ", "NEW M5 ", 1))},
         "patch nets off M1 to M4"),
        (f"{high}, which had wire on M5 in the start layout, listed as a patch net",
         {"nets": "\n".join(patch + [high]) + "\n", "routed": high_routed},
         "had M5 in the start layout"),
        (f"M1 wire of {victim} away from its pins",
         {"routed": with_entry(entry.replace("+ ROUTED", f"+ ROUTED M1 ( {x} {y + 3000} ) ( {x + 1000} * )\n      NEW", 1))},
         "patch nets' M1 away from their pins"),
        (f"{victim} cut to its first piece of wire",
         {"routed": with_entry(entry.split("\n      NEW")[0].rstrip() + " ;\n")},
         "patch nets open"),
        ("a violation left by the router",
         {"drc": "violation type: Short\n  srcs: net:a net:b\n  bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n"},
         "the router left violations"),
        ("an unreadable violation report", {"drc": "routing stopped\n"}, "unparsed violation report"),
        ("a missing violation report", {"drc": None}, "is missing"),
    ]

    failures = 0
    for number, (description, changes, expected) in enumerate(cases):
        inputs = {name: getattr(args, name) for name in ("start", "patched", "routed", "nets", "drc")}
        for name, text in changes.items():
            path = work / f"case{number}_{Path(inputs[name]).name}"
            path.unlink(missing_ok=True)
            if text is not None:
                path.write_text(text)
            inputs[name] = str(path)
        command = [sys.executable, str(SPLICE), *[f"--{name}={path}" for name, path in inputs.items()],
                   "--lef", *args.lef, "--out", str(work / f"case{number}.def")]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"case{number}.log").write_text(result.stdout + result.stderr)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode == 1 and any(expected in line for line in failed) \
                and not (work / f"case{number}.def").exists():
            reason = next(line for line in failed if expected in line)[6:]
            print(f"PASS  the splice rejects {description}: {reason}")
        else:
            failures += 1
            print(f"FAIL  the splice took {description} (exit {result.returncode}); see {work}/case{number}.log")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
