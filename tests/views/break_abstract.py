#!/usr/bin/env python3
"""Copies of the completed abstract with one fault each, for the views check."""

import re
import sys


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("no-strap-pins", "closed-corridor"):
        print("usage: break_abstract.py no-strap-pins|closed-corridor IN OUT [LAYER X0 Y0 X1 Y1]")
        return 2
    mode, source, target = sys.argv[1:4]
    with open(source) as handle:
        lef = handle.read()

    if mode == "no-strap-pins":
        # The supply pins' ports on the strap layers go; the obstructions stay cut.
        count = 0
        for net in ("VDD", "VSS"):
            pin = re.search(rf"^  PIN {net}\n(?:.*\n)*?  END {net}\n", lef, re.M)
            if not pin:
                continue
            body, found = re.subn(r"^    PORT\n      LAYER M5 ;\n(?:.*\n)*?    END\n", "", pin.group(0), flags=re.M)
            lef = lef[:pin.start()] + body + lef[pin.end():]
            count += found
        if count != 2:
            print(f"break_abstract: found {count} strap ports, wanted the two of VDD and VSS")
            return 1
    else:
        layer, *box = sys.argv[4:9]
        line = f"    LAYER {layer} ;\n     RECT  {' '.join(box)} ;\n"
        lef, count = re.subn(r"^(  OBS\n)", lambda match: match.group(1) + line, lef, flags=re.M)
        if count != 1:
            print("break_abstract: no OBS section")
            return 1

    with open(target, "w") as handle:
        handle.write(lef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
