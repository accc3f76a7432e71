#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def files_of(design, lef_from=None):
    """(file, corner or mode, where it came from)"""
    entries = [
        (f"{design}.gds", "-", "final: 6_final.gds, streamed from 6_final.def"),
        (f"{design}.lef", "-", lef_from or
         f"final: views/{design}.lef from write_abstract_lef, completed by scripts/abstract_lef.py"),
        (f"{design}.v", "-", "final: 6_final.v, without fill, decap and taps"),
    ]
    for corner in ("ss", "ff"):
        entries.append((f"{design}_{corner}.lib", corner.upper(),
                        f"views: {corner} alone loaded, functional SDC without set_driving_cell"))
    for corner in ("ss", "ff"):
        entries.append((f"{design}_{corner}.spef", corner.upper(), "views: extracted from 6_final.odb"))
    for mode in ("func", "shift"):
        entries.append((f"{design}_{mode}.sdc", mode, "handoff: written from 6_final.odb, budgets resolved at SS"))
    entries.append(("vt_breakdown.txt", "-", "final: scripts/vt_breakdown.py on 6_final.def"))
    return entries


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path, length=12):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:length]


def stale_stages(build):
    """Stages whose recorded input sums no longer match the files."""
    stale = []
    for path in sorted(glob.glob(os.path.join(build, "*.sum"))):
        with open(path) as handle:
            for line in handle:
                wanted, name = line.split(None, 1)
                name = name.strip()
                if not os.path.exists(name) or digest(name, 64) != wanted:
                    stale.append(f"{os.path.basename(path)[:-4]} ({name})")
                    break
    return stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--record", default="runs/signoff.csv",
                        help="the sign-off record, which a recorded run rewrites after the layout is built")
    parser.add_argument("--title", help="the release, after the design's name")
    parser.add_argument("--lef-from", help="where the abstract came from, where it is not this layout's own")
    args = parser.parse_args()

    try:
        describe = git("describe", "--always", "--tags")
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain")
    except RuntimeError as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 2
    stale = stale_stages(args.build)

    print(f"Hand-off of {args.design}{', ' + args.title if args.title else ''}")
    print()
    changed = sorted(line.split(None, 1)[1] for line in dirty.splitlines() if line.strip())
    if not changed:
        state = "clean"
    elif changed == [args.record]:
        # A recorded sign-off run appends its figures to the record once the
        # layout is built, and no stage reads it.
        state = (f"clean but for {args.record}, which the recorded sign-off run rewrote "
                 "after the layout was built; no stage reads it")
    else:
        state = f"modified: {', '.join(changed)}"
    print(f"checkout  {describe} ({commit}), {state}")
    if stale:
        print(f"stages    inputs changed since these stages ran: {', '.join(stale)}")
    else:
        print("stages    every stage's recorded inputs are unchanged, so the layout is this checkout's")
    print()
    entries = files_of(args.design, args.lef_from)
    width = max(len(name) for name, _, _ in entries)
    print(f"{'file':{width}}  {'corner/mode':11}  {'sha256':12}  stage")
    missing = []
    for name, corner, stage in entries:
        path = os.path.join(args.handoff, name)
        if not os.path.exists(path):
            missing.append(name)
            continue
        print(f"{name:{width}}  {corner:11}  {digest(path)}  {stage}")
    if missing:
        print(f"manifest: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
