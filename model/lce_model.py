"""Bit-exact reference model of yecla_lce and its input stream."""

from dataclasses import dataclass, field

import numpy as np

VX_MIN, VX_MAX = -56, 39
VY_MIN, VY_MAX = -56, 55
ROW_MIN, ROW_MAX = -28, 27
COST_MAX = 65535
INTER_SUM_MAX = (1 << 31) - 1

WINDOW_ROWS = 64
WINDOW_PIXELS = 56
WINDOW_ORIGIN = 28
MARGIN = 32

PREFILL_BEATS = 896
BLOCK_BEATS = 137
INTRA_BITS = (1, 3, 3, 3)

HADAMARD = np.array([[1, 1, 1, 1],
                     [1, 1, -1, -1],
                     [1, -1, -1, 1],
                     [1, -1, 1, -1]], dtype=np.int64)

ZERO = (0, 0)


# Number helpers

def clamp(vector):
    vx, vy = vector
    return (min(max(vx, VX_MIN), VX_MAX), min(max(vy, VY_MIN), VY_MAX))


def in_range(vector):
    vx, vy = vector
    return VX_MIN <= vx <= VX_MAX and VY_MIN <= vy <= VY_MAX


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def bits(d):
    k = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((k + 1).bit_length() - 1) + 1


def vector_bits(vector, predictor):
    return bits(vector[0] - predictor[0]) + bits(vector[1] - predictor[1])


def cost(satd_value, lam, table_bits):
    return min(COST_MAX, satd_value + lam * table_bits)


def span_position(vx):
    span = (vx + 8) >> 4
    return span, vx + 8 - 16 * span


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# SATD

def satd(residual):
    """SATD of one 8x8 residual, or of a stack of them (N x 8 x 8)."""
    residual = np.asarray(residual, dtype=np.int64)
    single = residual.ndim == 2
    stack = residual.reshape(-1, 2, 4, 2, 4).transpose(0, 1, 3, 2, 4)
    coefficients = HADAMARD @ stack @ HADAMARD
    total = np.abs(coefficients).sum(axis=(1, 2, 3, 4)) >> 1
    return int(total[0]) if single else total


# Windows and prediction

def pad(picture):
    """Reference picture with edge replication, as the DMA delivers it."""
    return np.pad(np.asarray(picture, dtype=np.int32), MARGIN, mode="edge")


def window(padded, n, m):
    """Window of block (n, m): frame rows 8m-28..8m+35, pixels 8n-28..8n+27."""
    top = 8 * m - WINDOW_ORIGIN + MARGIN
    left = 8 * n - WINDOW_ORIGIN + MARGIN
    return padded[top:top + WINDOW_ROWS, left:left + WINDOW_PIXELS]


def footprint(vector):
    """Window rows and pixels (first, last) that a candidate reads."""
    vx, vy = vector
    top = WINDOW_ORIGIN + (vy >> 1)
    left = WINDOW_ORIGIN + (vx >> 1)
    return (top, top + 7 + (vy & 1)), (left, left + 7 + (vx & 1))


def predict(win, vector):
    (top, bottom), (left, right) = footprint(vector)
    if top < 0 or bottom >= WINDOW_ROWS or left < 0 or right >= WINDOW_PIXELS:
        raise ValueError(f"vector {vector} reads outside the window")
    samples = win[top:bottom + 1, left:right + 1]

    # Vertical first, then horizontal
    if vector[1] & 1:
        samples = (samples[:-1] + samples[1:] + 1) >> 1
    if vector[0] & 1:
        samples = (samples[:, :-1] + samples[:, 1:] + 1) >> 1
    return samples


# Intra

def intra_predictions(current, n, m):
    above = np.full(8, 128, dtype=np.int32)
    left = np.full(8, 128, dtype=np.int32)
    if m > 0:
        above = current[8 * m - 1, 8 * n:8 * n + 8].astype(np.int32)
    if n > 0:
        left = current[8 * m:8 * m + 8, 8 * n - 1].astype(np.int32)

    i = np.arange(8)[None, :]
    j = np.arange(8)[:, None]
    dc = np.full((8, 8), (int(above.sum()) + int(left.sum()) + 8) >> 4)
    vertical = np.broadcast_to(above[None, :], (8, 8))
    horizontal = np.broadcast_to(left[:, None], (8, 8))
    planar = ((7 - i) * left[:, None] + (i + 1) * above[7]
              + (7 - j) * above[None, :] + (j + 1) * left[7] + 8) >> 4
    return np.stack([dc, vertical, horizontal, planar])


def intra(current, n, m, lam):
    block = current[8 * m:8 * m + 8, 8 * n:8 * n + 8].astype(np.int32)
    values = satd(block[None] - intra_predictions(current, n, m))
    costs = [cost(int(values[mode]), lam, INTRA_BITS[mode]) for mode in range(4)]
    mode = min(range(4), key=lambda k: (costs[k], k))
    return costs[mode], mode


# Motion search

@dataclass
class Search:
    vector: tuple
    cost: int
    index: int
    predictor: tuple
    skipped: bool
    seeds: int
    centre: tuple
    ties: int
    candidates: list = field(default_factory=list)


def search(block, win, neighbours, colocated, lam, rng=None):
    """Search one reference for one block.

    neighbours holds (vector, cost) of the left, top and top-right blocks.
    With rng given, each stage evaluates its candidates in a shuffled order.
    """
    vectors = [vector for vector, _ in neighbours]
    predictor = clamp((median3(*(v[0] for v in vectors)),
                       median3(*(v[1] for v in vectors))))
    evaluated = []
    best = None

    def evaluate(candidates):
        nonlocal best
        if rng is not None:
            rng.shuffle(candidates)
        if not candidates:
            return
        predictions = np.stack([predict(win, vector) for _, vector in candidates])
        values = satd(block[None] - predictions)
        for (index, vector), value in zip(candidates, values):
            candidate_cost = cost(int(value), lam, vector_bits(vector, predictor))
            evaluated.append((index, vector, candidate_cost))
            if best is None or (candidate_cost, index) < (best[0], best[1]):
                best = (candidate_cost, index, vector)

    # Seeds
    seeds = [predictor] + [clamp(v) for v in vectors] + [clamp(colocated), ZERO]
    unique = [(index, vector) for index, vector in enumerate(seeds)
              if vector not in seeds[:index]]
    evaluate(unique)
    seed0_cost = next(c for index, _, c in evaluated if index == 0)

    # Skip test and integer refinement
    skipped = seed0_cost < max(c for _, c in neighbours)
    if not skipped:
        bx, by = best[2]
        ix, iy = bx >> 1, by >> 1
        span = (ix + 4) >> 3
        integer = []
        for r in (-1, 0, 1):
            if not ROW_MIN <= iy + r <= ROW_MAX:
                continue
            for lane in range(8):
                vector = (2 * (8 * span - 4 + lane), 2 * (iy + r))
                integer.append((6 + 8 * (r + 1) + lane, vector))
        evaluate(integer)

    # Half-pel refinement
    centre = best[2]
    halfpel = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            vector = (centre[0] + dx, centre[1] + dy)
            if (dx or dy) and in_range(vector):
                halfpel.append((30 + 3 * (dy + 1) + (dx + 1), vector))
    evaluate(halfpel)

    final_cost, final_index, final_vector = best
    ties = len({vector for index, vector, c in evaluated
                if c == final_cost and vector != final_vector})
    return Search(final_vector, final_cost, final_index, predictor, skipped, len(unique),
                  centre, ties, evaluated)


# Frame

@dataclass
class Block:
    n: int
    m: int
    intra_cost: int
    intra_mode: int
    forward: Search
    backward: Search
    bi_cost: int


@dataclass
class Frame:
    blocks: list
    intra_sum: int
    inter_sum: int
    scene_cut: bool
    beats: list


def block_beats(block, number):
    first = (block.intra_cost
             | block.intra_mode << 16
             | block.forward.cost << 32
             | (block.forward.vector[0] & 0xFF) << 48
             | (block.forward.vector[1] & 0xFF) << 56)
    second = (block.backward.cost
              | (block.backward.vector[0] & 0xFF) << 16
              | (block.backward.vector[1] & 0xFF) << 24
              | block.bi_cost << 32
              | number << 48)
    return [(first, 0), (second, 0)]


def run_frame(current, forward, backward, colocated, lam, scene_thresh, intra_en,
              rng=None):
    """Model one frame.

    current, forward and backward are H x W pictures of 8-bit pixels.
    colocated[m][n] is ((fvx, fvy), (bvx, bvy)) from each block record.
    """
    lam &= 0xFF
    scene_thresh &= 0x1F
    current = np.asarray(current, dtype=np.int32)
    height, width = current.shape
    hb, wb = height // 8, width // 8
    references = (pad(forward), pad(backward))
    results = [[None] * wb for _ in range(hb)]

    def neighbour(n, m, ref):
        if 0 <= n < wb and m >= 0:
            found = (results[m][n].forward, results[m][n].backward)[ref]
            return found.vector, found.cost
        return ZERO, 0

    blocks = []
    beats = []
    intra_sum = 0
    inter_sum = 0
    for m in range(hb):
        for n in range(wb):
            block = current[8 * m:8 * m + 8, 8 * n:8 * n + 8]

            if intra_en:
                intra_cost, intra_mode = intra(current, n, m, lam)
            else:
                intra_cost, intra_mode = COST_MAX, 0

            searches = []
            windows = []
            for ref in (0, 1):
                neighbours = [neighbour(n - 1, m, ref), neighbour(n, m - 1, ref),
                              neighbour(n + 1, m - 1, ref)]
                win = window(references[ref], n, m)
                windows.append(win)
                searches.append(search(block, win, neighbours,
                                       tuple(colocated[m][n][ref]), lam, rng))

            # Bidirectional
            fwd, bwd = searches
            average = (predict(windows[0], fwd.vector)
                       + predict(windows[1], bwd.vector) + 1) >> 1
            bi_bits = (vector_bits(fwd.vector, fwd.predictor)
                       + vector_bits(bwd.vector, bwd.predictor))
            bi_cost = cost(satd(block - average), lam, bi_bits)

            result = Block(n, m, intra_cost, intra_mode, fwd, bwd, bi_cost)
            results[m][n] = result
            blocks.append(result)
            beats += block_beats(result, m * wb + n)
            if intra_en:
                intra_sum += intra_cost
            inter_sum = min(inter_sum + fwd.cost, INTER_SUM_MAX)

    # intra costs stay below 33,406, so 255 rows of 240 blocks still fit 32 bits
    assert intra_sum >> 32 == 0
    scene_cut = bool(intra_en) and 16 * inter_sum > scene_thresh * intra_sum
    beats.append((intra_sum | inter_sum << 32 | int(scene_cut) << 63, 1))
    return Frame(blocks, intra_sum, inter_sum, scene_cut, beats)


# Input stream

def pack(pixels):
    """Rows of 8 pixels to 64-bit beats, pixel 0 in bits 7:0."""
    rows = np.ascontiguousarray(np.asarray(pixels, dtype=np.uint8).reshape(-1, 8))
    return [int(word) for word in rows.view("<u8").ravel()]


def column(padded, c, m):
    top = 8 * m - WINDOW_ORIGIN + MARGIN
    left = 8 * c - 4 + MARGIN
    return padded[top:top + WINDOW_ROWS, left:left + 8]


def record(words):
    return [(word, int(k == len(words) - 1)) for k, word in enumerate(words)]


def frame_stream(current, forward, backward, colocated):
    """Input records of one frame as (tdata, tlast, tuser) beats."""
    current = np.asarray(current)
    height, width = current.shape
    hb, wb = height // 8, width // 8
    references = (pad(forward), pad(backward))
    beats = []
    for m in range(hb):
        words = []
        for padded in references:
            for c in range(-3, 4):
                words += pack(column(padded, c, m))
        beats += record(words)

        for n in range(wb):
            (fvx, fvy), (bvx, bvy) = colocated[m][n]
            words = [(fvx & 0xFF) | (fvy & 0xFF) << 8 | (bvx & 0xFF) << 16
                     | (bvy & 0xFF) << 24]
            words += pack(current[8 * m:8 * m + 8, 8 * n:8 * n + 8])
            for padded in references:
                words += pack(column(padded, n + 4, m))
            beats += record(words)

    return [(data, last, int(k == 0)) for k, (data, last) in enumerate(beats)]


def input_stream(frames):
    """Concatenated input beats of several frames.

    Each frame is (current, forward, backward, colocated).
    """
    beats = []
    for frame in frames:
        beats += frame_stream(*frame)
    return beats
