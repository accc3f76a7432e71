#!/usr/bin/env python3
"""Copy a placed DEF with pins taken out of their groups and an M5
obstruction over the south group."""

import argparse
import re
import sys


def locate(text, pin):
    """The placement of a pin in the PINS section, as a match of its x and y."""
    match = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                      text, re.M | re.S)
    if not match:
        raise ValueError(f"no placed pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, action="append", metavar=("PIN", "OTHER"),
                        help="pins whose places are swapped (default: s_axil_wdata[3] and [4], "
                             "scan_out[1] and scan_in[2])")
    parser.add_argument("--move", default="rst_cfg_n", help="pin moved between the first two scan pins")
    parser.add_argument("--under", default="s_axil_bresp[0]", help="pin that the M5 obstruction covers")
    arguments = parser.parse_args()

    with open(arguments.placed_def) as source:
        text = source.read()
    try:
        places = {}
        for pair in arguments.swap or [["s_axil_wdata[3]", "s_axil_wdata[4]"], ["scan_out[1]", "scan_in[2]"]]:
            spots = [locate(text, pin).groups() for pin in pair]
            places[pair[0]], places[pair[1]] = spots[1], spots[0]
        en, mode = (locate(text, pin).groups() for pin in ("scan_en", "scan_mode"))
        places[arguments.move] = (en[0], str((int(en[1]) + int(mode[1])) // 2))
        under = locate(text, arguments.under).groups()
    except ValueError as error:
        print(error)
        return 1

    # Rewrite from the end, so that earlier offsets stay valid.
    for pin, match in sorted(((pin, locate(text, pin)) for pin in places), key=lambda item: -item[1].start()):
        x, y = places[pin]
        text = text[:match.start(1)] + x + " " + y + text[match.end(2):]
    x = int(under[0])
    blockage = f"    - LAYER M5 RECT ( {x - 300} 0 ) ( {x + 300} 5000 ) ;\n"
    text, count = re.subn(r"^BLOCKAGES (\d+) ;\n", lambda match: f"BLOCKAGES {int(match.group(1)) + 1} ;\n{blockage}",
                          text, flags=re.M)
    if count != 1:
        print("no BLOCKAGES section")
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
