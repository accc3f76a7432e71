#!/usr/bin/env python3
"""Writes the frames of the frame start tests and their results from the reference model."""

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                     "model")
sys.path.insert(0, MODEL)

import gen_cases as cases
import lce_model as lce

# Frame names give the width in blocks. Every frame is one block row high.
FRAMES = [("a3", 3), ("b3", 3), ("c3", 3), ("a2", 2), ("b2", 2), ("a1", 1), ("b1", 1)]
LAMBDAS = (18, 35, 50)
SEED = 30


def frame(rng, width):
    regions, count = cases.bands(rng, 1, width, 1, 2)
    entries = [cases.pair_motion(rng, rng.integers(-10, 11, 2), spread=1) for _ in range(count)]
    motion = cases.block_motion(regions, entries)
    picture = cases.scene(rng, 8, 8 * width, objects=3)
    forward, current, backward = cases.pictures(picture, motion, rng, 1.5)
    return current, forward, backward, cases.colocated(rng, motion)


def ratio(result):
    """Sixteen times the inter sum over the intra sum: a threshold below it flags a cut."""
    return 16 * result.inter_sum / result.intra_sum


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(directory):
    os.makedirs(directory, exist_ok=True)
    rng = np.random.default_rng(SEED)
    content = {name: frame(rng, width) for name, width in FRAMES}

    # Thresholds: every frame is a cut at the first, and b3 is none at the second
    plain = {name: lce.run_frame(*pictures, 18, 0, 1) for name, pictures in content.items()}
    early = min(int(np.ceil(ratio(result))) - 1 for result in plain.values())
    late = 31
    if early < 0 or ratio(plain["b3"]) > late:
        sys.exit(f"make_frames: no pair of thresholds parts b3 (ratios "
                 f"{', '.join(f'{ratio(r):.2f}' for r in plain.values())})")
    write(os.path.join(directory, "thresholds.hex"), [f"{early:08x}", f"{late:08x}"])

    for name, pictures in content.items():
        write(os.path.join(directory, f"{name}.in.hex"),
              [f"{user << 65 | last << 64 | data:017x}" for data, last, user in lce.input_stream([pictures])])
        for lam in LAMBDAS:
            for ctrl in (1, 3):
                for label, thresh in (("early", early), ("late", late)):
                    result = lce.run_frame(*pictures, lam, thresh, ctrl >> 1 & 1)
                    write(os.path.join(directory, f"{name}.l{lam}.c{ctrl}.{label}.out.hex"),
                          [f"{last << 64 | data:017x}" for data, last in result.beats])

    # Each lambda must change every frame's results
    for name in content:
        outputs = [open(os.path.join(directory, f"{name}.l{lam}.c3.early.out.hex")).read() for lam in LAMBDAS]
        if len(set(outputs)) != len(LAMBDAS):
            sys.exit(f"make_frames: {name} gives the same results at two lambdas")
    print(f"make_frames: {len(content)} frames in {directory}, thresholds {early} and {late} "
          f"(b3 at {ratio(plain['b3']):.2f})")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_frames.py DIRECTORY")
    main(sys.argv[1])
