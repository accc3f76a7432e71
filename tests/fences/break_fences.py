#!/usr/bin/env python3
"""Copies of a placed DEF with one fence broken, for the fence check."""

import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def region_boxes(text, fence):
    match = re.search(rf"^\s*- {re.escape(fence)} ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)\+ TYPE", text, re.M)
    if not match:
        raise SystemExit(f"break_fences: no region {fence}")
    values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    return match, [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]


def group_members(text, fence):
    match = re.search(rf"^\s*- (\S+) ([^;+]*)\+ REGION {re.escape(fence)} ;\n", text, re.M)
    if not match:
        raise SystemExit(f"break_fences: no group in region {fence}")
    return match, match.group(2).split()


def move_components(text, moves):
    """moves: function of (name, x, y) giving the new (x, y) or None."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start:end].split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        place = PLACEMENT.search(line)
        if len(words) < 2 or words[0] != "-" or not place:
            continue
        moved = moves(words[1], int(place.group(2)), int(place.group(3)))
        if moved:
            lines[index] = line[:place.start(2)] + f"{moved[0]} {moved[1]}" + line[place.end(3):]
    return text[:start] + "\n".join(lines) + text[end:]


# The single box keeps its bottom edge and loses the rest of its height, and
# the cells inside it are pressed into what is left, row by row.
def shrink(text, fence, scale):
    match, boxes = region_boxes(text, fence)
    if len(boxes) != 1:
        raise SystemExit(f"break_fences: region {fence} has {len(boxes)} boxes, shrink takes one")
    x0, y0, x1, y1 = boxes[0]
    top = y0 + round((y1 - y0) * scale)
    row = 270

    def press(name, x, y):
        if x0 <= x < x1 and y0 <= y < y1:
            return x, min(y0 + round((y - y0) * scale / row) * row, top - row)
        return None

    text = text[:match.start(1)] + f"( {x0} {y0} ) ( {x1} {top} ) " + text[match.end(1):]
    return move_components(text, press)


def drop(text, fence):
    region, _ = region_boxes(text, fence)
    line_end = text.index("\n", region.start()) + 1
    text = text[:region.start()] + text[line_end:]
    group, _ = group_members(text, fence)
    text = text[:group.start()] + text[group.end():]
    text = re.sub(r"^REGIONS (\d+) ;", lambda count: f"REGIONS {int(count.group(1)) - 1} ;", text, flags=re.M)
    return re.sub(r"^GROUPS (\d+) ;", lambda count: f"GROUPS {int(count.group(1)) - 1} ;", text, flags=re.M)


# The fence's first member goes 10 um beyond the right edge of its first box.
def move_out(text, fence):
    _, boxes = region_boxes(text, fence)
    _, members = group_members(text, fence)
    east = max(box[2] for box in boxes)
    target = members[0]
    text = move_components(text, lambda name, x, y: (east + 10000, y) if name == target else None)
    print(f"break_fences: {target} moved out of {fence}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("shrink", "drop", "move-out"))
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--fence", required=True)
    parser.add_argument("--scale", type=float, default=0.85, help="height kept by shrink")
    arguments = parser.parse_args()

    with open(arguments.def_file) as source:
        text = source.read()
    if arguments.mode == "shrink":
        text = shrink(text, arguments.fence, arguments.scale)
    elif arguments.mode == "drop":
        text = drop(text, arguments.fence)
    else:
        text = move_out(text, arguments.fence)
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
