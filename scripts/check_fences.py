#!/usr/bin/env python3
"""Hold the unit fences of a placed DEF to the layout settings."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import Report, lef_sizes, settings, tcl_list

AREA_TOLERANCE = 1e-6
LISTED_NAMES = 5


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    return [" ".join(statement.split()) for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path):
    """Regions, groups and placed components of a DEF, in um."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path} gives no UNITS")
    scale = float(units.group(1))

    regions = {}
    body = section(text, "REGIONS")
    for statement in statements(body or ""):
        name = statement.split()[1]
        points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        if not points or len(points) % 2:
            raise ValueError(f"{path}: region {name} has no whole boxes: {statement[:120]}")
        regions[name] = [(a[0], a[1], b[0], b[1]) for a, b in zip(points[0::2], points[1::2])]

    groups = {}
    body = section(text, "GROUPS")
    for statement in statements(body or ""):
        head, _, options = statement.partition(" + ")
        words = head.split()
        region = re.search(r"\bREGION\s+(\S+)", options)
        groups[words[1]] = (words[2:], region.group(1) if region else None)

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in statements(body):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    return regions, groups, components


def outline(master, location, sizes):
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", nargs="+", default=["flow/yecla_lce.cfg.tcl", "flow/lp/yecla_lce_lp.cfg.tcl"],
                        help="settings files, each read over the ones before")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    report = Report()
    try:
        config = {}
        for path in arguments.settings:
            config.update(settings(path))
        limit = float(config["fence_fill_limit"])
        fence_list = tcl_list(config["fences"])
        if not fence_list or len(fence_list) % 4:
            raise ValueError(f"fences of the settings are not in fours: {config['fences'][:120]}")
        fences = fence_list[0::4]
        sizes = lef_sizes(lefs)
        regions, groups, components = read_def(arguments.def_file)
        unknown = sorted({master for master, _ in components.values() if master not in sizes})
        if unknown:
            raise ValueError(f"no LEF size for {', '.join(unknown[:LISTED_NAMES])}")
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        report.item("inputs", False, str(error))
        print("FAIL  fence check: the inputs could not be read")
        return 1

    shapes = {name: outline(master, location, sizes) for name, (master, location) in components.items() if location}
    print(f"fence fill limit {limit:.3f}, {len(fences)} fences in the settings")

    # One line a fence
    for fence in fences:
        boxes = regions.get(fence)
        group = next((entry for name, entry in groups.items() if entry[1] == fence), None)
        if boxes is None or group is None:
            missing = " and ".join(kind for kind, value in (("region", boxes), ("group", group)) if value is None)
            report.item(f"fence {fence}", False, f"not in the DEF (no {missing})")
            continue
        members, _ = group

        box_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        member_area = 0.0
        outside = []
        for member in members:
            shape = shapes.get(member)
            if shape is None:
                outside.append(member)
                continue
            area = (shape[2] - shape[0]) * (shape[3] - shape[1])
            member_area += area
            if sum(overlap(shape, box) for box in boxes) < area - AREA_TOLERANCE:
                outside.append(member)
        inside_area = sum(overlap(shape, box) for shape in shapes.values() for box in boxes)
        fill = inside_area / box_area if box_area else float("inf")

        print(f"fence {fence:<10} {len(members):6d} cells {member_area:9.1f} um2, fence {box_area:9.1f} um2, "
              f"cells inside {inside_area:9.1f} um2, fill {fill:.3f}")
        report.item(f"fence {fence}", fill <= limit,
                    f"fill {fill:.3f} {'within' if fill <= limit else 'over'} the limit {limit:.3f}")
        if outside:
            report.item(f"fence {fence}", False, f"{len(outside)} members outside the fence: "
                        f"{' '.join(outside[:LISTED_NAMES])}{' ...' if len(outside) > LISTED_NAMES else ''}")

    print(f"{'FAIL' if report.failed else 'PASS'}  fence check: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
