"""Checks of the reference model."""

import filecmp
import os
import sys
import tempfile

# The arrays are small, so threads in NumPy only load the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lce_model as lce


def textured_frame(seed, wb, hb, shift=(0, 0)):
    rng = np.random.default_rng(seed)
    base = rng.integers(0, 256, (8 * hb + 16, 8 * wb + 16))
    smooth = (base + np.roll(base, 1, 0) + np.roll(base, 1, 1) + np.roll(base, 2, 1)) // 4
    y, x = 8 + shift[1], 8 + shift[0]
    return smooth[y:y + 8 * hb, x:x + 8 * wb].astype(np.uint8)


def colocated_field(seed, wb, hb, spread):
    rng = np.random.default_rng(seed)
    values = rng.integers(-spread, min(spread, 127) + 1, (hb, wb, 2, 2))
    return [[tuple(tuple(int(v) for v in values[m, n, r]) for r in (0, 1))
             for n in range(wb)] for m in range(hb)]


# SATD

def test_satd_hand_values():
    zero = np.zeros((8, 8), dtype=np.int32)
    assert lce.satd(zero) == 0

    # A constant 4x4 block puts 16 times its value in the DC coefficient
    assert lce.satd(np.ones((8, 8))) == 4 * 16 // 2
    assert lce.satd(np.full((8, 8), -255)) == 4 * 16 * 255 // 2

    # An impulse spreads to 16 coefficients of magnitude 1
    impulse = zero.copy()
    impulse[5, 6] = 3
    assert lce.satd(impulse) == 16 * 3 // 2

    # A ramp 0, 1, 2, 3 along each row gives a first row of 24, -16, 0, -8
    ramp = zero.copy()
    ramp[4:8, 0:4] = np.arange(4)[None, :]
    assert lce.satd(ramp) == 48 // 2

    # A checkerboard is a single coefficient of 16
    checker = zero.copy()
    checker[0:4, 4:8] = 1 - 2 * ((np.arange(4)[:, None] + np.arange(4)[None, :]) & 1)
    assert lce.satd(checker) == 16 // 2


def test_satd_largest_value():
    # A bent pattern of +-255 gives 16 coefficients of 1020 in every 4x4 block
    i = np.arange(8)
    pattern = ((i[:, None] >> 1) & (i[None, :] >> 1) ^ i[:, None] & i[None, :]) & 1
    bent = 255 * (1 - 2 * pattern)
    assert lce.satd(bent) == 32640

    rng = np.random.default_rng(7)
    residuals = 255 * rng.choice([-1, 1], (2000, 8, 8))
    assert lce.satd(residuals).max() <= 32640


def literal_satd(residual):
    h = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
    total = 0
    for top in (0, 4):
        for left in (0, 4):
            d = [[int(residual[top + j][left + i]) for i in range(4)] for j in range(4)]
            hd = [[sum(h[u][k] * d[k][i] for k in range(4)) for i in range(4)] for u in range(4)]
            total += sum(abs(sum(hd[u][k] * h[k][v] for k in range(4)))
                         for u in range(4) for v in range(4))
    return total >> 1


def test_satd_stack_matches_literal():
    rng = np.random.default_rng(3)
    residuals = rng.integers(-255, 256, (20, 8, 8))
    stacked = lce.satd(residuals)
    assert [literal_satd(r) for r in residuals] == list(stacked)
    assert [lce.satd(r) for r in residuals] == list(stacked)


# Table bits, median and clamp

def test_bits_table():
    assert lce.bits(0) == 1
    assert lce.bits(1) == 3 and lce.bits(-1) == 3
    assert lce.bits(2) == 5 and lce.bits(-2) == 5
    assert lce.bits(3) == 5 and lce.bits(4) == 7
    assert lce.bits(111) == 15 and lce.bits(-111) == 15
    assert lce.vector_bits((39, 55), (-56, -56)) == lce.bits(95) + lce.bits(111)
    assert lce.vector_bits((-56, -56), (39, 55)) == 30


def test_median_and_clamp():
    assert lce.median3(1, 5, 3) == 3
    assert lce.median3(-7, -7, 20) == -7
    assert lce.median3(0, -4, 9) == 0
    assert lce.median3(9, 9, 9) == 9
    assert lce.clamp((-128, 127)) == (-56, 55)
    assert lce.clamp((100, -100)) == (39, -56)
    assert lce.clamp((-56, 55)) == (-56, 55)
    assert lce.clamp((40, -57)) == (39, -56)


def test_predictor_seeds_and_skip():
    current = textured_frame(11, 3, 3)
    block = current[8:16, 8:16].astype(np.int32)
    win = lce.window(lce.pad(current), 1, 1)

    # Outside neighbours count as zero with cost 0, so nothing skips
    result = lce.search(block, win, [(lce.ZERO, 0)] * 3, (0, 0), 4)
    assert result.predictor == (0, 0)
    assert result.seeds == 1
    assert not result.skipped
    assert result.vector == (0, 0)

    # Median per component, and the co-located seed is clamped
    neighbours = [((4, -3), 100), ((-6, 7), 9000), ((2, 11), 50)]
    result = lce.search(block, win, neighbours, (-120, 100), 4)
    assert result.predictor == (2, 7)
    assert result.seeds == 6
    assert (4, (-56, 55)) in [(i, v) for i, v, _ in result.candidates]
    assert result.skipped


def test_intra_predictors_literal():
    current = textured_frame(31, 3, 3)
    for m in range(3):
        for n in range(3):
            top = [128 if m == 0 else int(current[8 * m - 1, 8 * n + i]) for i in range(8)]
            left = [128 if n == 0 else int(current[8 * m + j, 8 * n - 1]) for j in range(8)]
            modes = lce.intra_predictions(current, n, m)
            for j in range(8):
                for i in range(8):
                    planar = ((7 - i) * left[j] + (i + 1) * top[7] + (7 - j) * top[i]
                              + (j + 1) * left[7] + 8) >> 4
                    expected = [(sum(top) + sum(left) + 8) >> 4, top[i], left[j], planar]
                    assert [int(modes[k, j, i]) for k in range(4)] == expected


def test_intra_flat_block():
    current = np.full((16, 16), 128, dtype=np.uint8)
    assert lce.intra(current, 0, 0, 5) == (5, 0)

    # Above the frame is 128, the left block matches, so horizontal wins
    current[0:8, 0:16] = 200
    assert lce.intra(current, 1, 0, 5) == (5 * 3, 2)
    dc = (8 * 128 + 8 * 200 + 8) >> 4
    block = current[0:8, 8:16].astype(np.int32)
    assert lce.satd(block - lce.intra_predictions(current, 1, 0)[0]) == 32 * (200 - dc)


# Search order

def test_result_independent_of_order():
    wb, hb = 5, 3
    forward = textured_frame(1, wb, hb)
    backward = textured_frame(1, wb, hb, (3, -2))
    current = textured_frame(1, wb, hb, (1, 1))
    current[8:16, 8:24] = 77
    forward[0:24, 0:16] = 77
    colocated = colocated_field(2, wb, hb, 60)
    for lam in (0, 4):
        reference = lce.run_frame(current, forward, backward, colocated, lam, 12, 1)
        for seed in range(4):
            shuffled = lce.run_frame(current, forward, backward, colocated, lam, 12, 1,
                                     rng=np.random.default_rng(seed))
            assert shuffled.beats == reference.beats


# Window geometry

def literal_prediction(reference, n, m, vector):
    height, width = reference.shape

    def pixel(x, y):
        return int(reference[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])

    ix, fx, iy, fy = vector[0] >> 1, vector[0] & 1, vector[1] >> 1, vector[1] & 1
    prediction = np.zeros((8, 8), dtype=np.int64)
    for j in range(8):
        y = 8 * m + j + iy
        for i in range(8):
            x = 8 * n + i + ix
            vertical = [pixel(x + k, y) for k in (0, 1)]
            if fy:
                vertical = [(pixel(x + k, y) + pixel(x + k, y + 1) + 1) >> 1 for k in (0, 1)]
            prediction[j, i] = (vertical[0] + vertical[1] + 1) >> 1 if fx else vertical[0]
    return prediction


def test_prediction_matches_formula():
    wb, hb = 4, 3
    reference = textured_frame(21, wb, hb)
    padded = lce.pad(reference)
    rng = np.random.default_rng(22)
    corners = [(lce.VX_MIN, lce.VY_MIN), (lce.VX_MAX, lce.VY_MAX), (lce.VX_MIN, lce.VY_MAX),
               (lce.VX_MAX, lce.VY_MIN), (0, 0), (-1, 1)]
    for m in range(hb):
        for n in range(wb):
            vectors = corners + [(int(rng.integers(lce.VX_MIN, lce.VX_MAX + 1)),
                                  int(rng.integers(lce.VY_MIN, lce.VY_MAX + 1)))
                                 for _ in range(12)]
            for vector in vectors:
                modelled = lce.predict(lce.window(padded, n, m), vector)
                assert (modelled == literal_prediction(reference, n, m, vector)).all()


def test_diagonal_half_pel_vertical_first():
    # Upper pair 0, 0 and lower pair 1, 3: vertical averages 1 and 2, so the sample is 2.
    # Horizontal first, or the four pixels rounded together, would give 1.
    win = np.zeros((lce.WINDOW_ROWS, lce.WINDOW_PIXELS), dtype=np.int32)
    top = left = lce.WINDOW_ORIGIN
    win[top + 1, left:left + 2] = (1, 3)
    assert lce.predict(win, (1, 1))[0, 0] == 2
    assert ((0 + 0 + 1) >> 1) + ((1 + 3 + 1) >> 1) + 1 >> 1 == 1
    assert (0 + 0 + 1 + 3 + 2) >> 2 == 1


def test_bidirectional_uses_the_same_samples():
    wb, hb = 4, 2
    rng = np.random.default_rng(43)
    forward = textured_frame(41, wb, hb)
    backward = textured_frame(42, wb, hb)
    # Each block is the average of both references at a diagonal half-pel vector
    current = np.zeros((8 * hb, 8 * wb), dtype=np.int64)
    for m in range(hb):
        for n in range(wb):
            current[8 * m:8 * m + 8, 8 * n:8 * n + 8] = (
                literal_prediction(forward, n, m, (1, 1))
                + literal_prediction(backward, n, m, (-1, 1)) + 1) >> 1
    current = np.clip(current + rng.integers(-1, 2, current.shape), 0, 255).astype(np.uint8)
    frame = lce.run_frame(current, forward, backward, colocated_field(44, wb, hb, 4), 2, 12, 1)
    diagonal = 0
    for block in frame.blocks:
        vf, vb = block.forward.vector, block.backward.vector
        diagonal += all((v[0] & 1) and (v[1] & 1) for v in (vf, vb))
        average = (literal_prediction(forward, block.n, block.m, vf)
                   + literal_prediction(backward, block.n, block.m, vb) + 1) >> 1
        bits = (lce.vector_bits(vf, block.forward.predictor)
                + lce.vector_bits(vb, block.backward.predictor))
        own = current[8 * block.m:8 * block.m + 8, 8 * block.n:8 * block.n + 8].astype(np.int64)
        assert block.bi_cost == lce.cost(lce.satd(own - average), 2, bits)
    assert diagonal > 0


def test_candidates_stay_in_their_span():
    for vx in range(lce.VX_MIN, lce.VX_MAX + 1):
        for vy in range(lce.VY_MIN, lce.VY_MAX + 1):
            (top, bottom), (left, right) = lce.footprint((vx, vy))
            assert 0 <= top and bottom < lce.WINDOW_ROWS

            # Span s holds window columns s+3 and s+4 (frame columns n+s, n+s+1)
            span, q = lce.span_position(vx)
            assert -3 <= span <= 2 and 0 <= q <= 15
            first = 8 * (span + 3)
            assert first <= left and right <= first + 15


def test_evaluated_candidates_in_range():
    wb, hb = 4, 3
    current = textured_frame(5, wb, hb)
    colocated = colocated_field(6, wb, hb, 128)
    frame = lce.run_frame(current, textured_frame(7, wb, hb), textured_frame(8, wb, hb),
                          colocated, 1, 12, 1)
    for block in frame.blocks:
        for result in (block.forward, block.backward):
            assert all(lce.in_range(vector) for _, vector, _ in result.candidates)
            assert len(result.candidates) <= 38


def test_window_rebuilt_from_stream():
    wb, hb = 10, 2
    pictures = [textured_frame(9, wb, hb), textured_frame(10, wb, hb),
                textured_frame(11, wb, hb)]
    colocated = colocated_field(12, wb, hb, 128)
    beats = lce.frame_stream(*pictures, colocated)
    padded = [lce.pad(pictures[1]), lce.pad(pictures[2])]

    def pixels(words):
        return np.array(words, dtype="<u8").view(np.uint8).reshape(-1, 8)

    position = 0
    for m in range(hb):
        prefill = beats[position:position + lce.PREFILL_BEATS]
        position += lce.PREFILL_BEATS
        assert [last for _, last, _ in prefill] == [0] * 895 + [1]
        slots = [[None] * 8, [None] * 8]
        for ref in (0, 1):
            for k, c in enumerate(range(-3, 4)):
                start = 448 * ref + 64 * k
                slots[ref][c % 8] = pixels([d for d, _, _ in prefill[start:start + 64]])

        for n in range(wb):
            words = [d for d, _, _ in beats[position:position + lce.BLOCK_BEATS]]
            assert beats[position + lce.BLOCK_BEATS - 1][1] == 1
            position += lce.BLOCK_BEATS
            fvx, fvy, bvx, bvy = (lce.to_signed8(words[0] >> s) for s in (0, 8, 16, 24))
            assert ((fvx, fvy), (bvx, bvy)) == colocated[m][n]
            assert words[0] >> 32 == 0
            block = pixels(words[1:9])
            assert (block == pictures[0][8 * m:8 * m + 8, 8 * n:8 * n + 8]).all()

            # Column n+4 replaces column n-4, which block n no longer reads
            slots[0][(n + 4) % 8] = pixels(words[9:73])
            slots[1][(n + 4) % 8] = pixels(words[73:137])
            for ref in (0, 1):
                held = np.hstack([slots[ref][c % 8] for c in range(n - 3, n + 4)])
                assert (held == lce.window(padded[ref], n, m)).all()

    assert position == len(beats)
    assert beats[0][2] == 1 and sum(user for _, _, user in beats) == 1


def test_output_records():
    wb, hb = 3, 2
    current = textured_frame(13, wb, hb)
    colocated = colocated_field(14, wb, hb, 10)
    frame = lce.run_frame(current, textured_frame(15, wb, hb), current, colocated,
                          4, 12, 0)
    assert len(frame.beats) == 2 * wb * hb + 1
    assert [last for _, last in frame.beats] == [0] * (2 * wb * hb) + [1]
    for number, block in enumerate(frame.blocks):
        first, second = frame.beats[2 * number][0], frame.beats[2 * number + 1][0]
        assert first & 0x3FFFF == 65535
        assert (first >> 32) & 0xFFFF == block.forward.cost
        assert lce.to_signed8(first >> 48) == block.forward.vector[0]
        assert lce.to_signed8(first >> 56) == block.forward.vector[1]
        assert second & 0xFFFF == block.backward.cost
        assert (second >> 32) & 0xFFFF == block.bi_cost
        assert second >> 48 == number
    summary = frame.beats[-1][0]
    assert summary & 0xFFFFFFFF == 0
    assert summary >> 32 == frame.inter_sum


# Frame edges

def frame_with(current, forward, backward, colocated, lam, outside_cost=0, above=None):
    """Output beats of a frame with other edge rules, for showing that a case sees them.

    Neighbours outside the frame cost outside_cost. With above given as (blocks,
    pixels) from a previous frame's last row, the first row reads them as line
    memories that still hold that row would give them.
    """
    current = np.asarray(current, dtype=np.int32)
    hb, wb = current.shape[0] // 8, current.shape[1] // 8
    references = (lce.pad(forward), lce.pad(backward))
    results = {}
    beats = []

    def neighbour(n, m, ref):
        if not 0 <= n < wb:
            return lce.ZERO, outside_cost
        if m < 0 and above is not None:
            found = above[0][n]
        elif m < 0:
            return lce.ZERO, outside_cost
        else:
            found = results[n, m]
        found = (found.forward, found.backward)[ref]
        return found.vector, found.cost

    for m in range(hb):
        for n in range(wb):
            block = current[8 * m:8 * m + 8, 8 * n:8 * n + 8]
            if m == 0 and above is not None:
                stacked = np.vstack([np.asarray(above[1], dtype=np.int32)[None, :], current])
                stacked = np.vstack([np.zeros((7, current.shape[1]), dtype=np.int32), stacked])
                intra_cost, intra_mode = lce.intra(stacked, n, 1, lam)
            else:
                intra_cost, intra_mode = lce.intra(current, n, m, lam)
            searches = []
            windows = []
            for ref in (0, 1):
                neighbours = [neighbour(n - 1, m, ref), neighbour(n, m - 1, ref),
                              neighbour(n + 1, m - 1, ref)]
                win = lce.window(references[ref], n, m)
                windows.append(win)
                searches.append(lce.search(block, win, neighbours, tuple(colocated[m][n][ref]),
                                           lam))
            fwd, bwd = searches
            average = (lce.predict(windows[0], fwd.vector) + lce.predict(windows[1], bwd.vector)
                       + 1) >> 1
            bi_bits = (lce.vector_bits(fwd.vector, fwd.predictor)
                       + lce.vector_bits(bwd.vector, bwd.predictor))
            bi_cost = lce.cost(lce.satd(block - average), lam, bi_bits)
            results[n, m] = lce.Block(n, m, intra_cost, intra_mode, fwd, bwd, bi_cost)
            beats += lce.block_beats(results[n, m], m * wb + n)
    return beats, results


def edge_case():
    import gen_cases
    case = gen_cases.edges(np.random.default_rng(dict((name, seed) for seed, (name, _) in
                                                      enumerate(gen_cases.CASE_LIST, 1))["edges"]))
    frames = [lce.run_frame(*frame, case["lam"], case["thresh"], 1) for frame in case["frames"]]
    return case, frames


def test_outside_neighbours_count_zero():
    current = textured_frame(51, 3, 3)
    win = lce.window(lce.pad(current), 0, 0)
    block = current[0:8, 0:8].astype(np.int32)

    # Block (0, 0): every neighbour outside, so seed 0 is (0, 0) and nothing skips
    corner = lce.search(block, win, [(lce.ZERO, 0)] * 3, (0, 0), 4)
    assert corner.predictor == (0, 0) and not corner.skipped

    # Outside neighbours take part in the median as (0, 0)
    result = lce.search(block, win, [((10, 6), 500), (lce.ZERO, 0), (lce.ZERO, 0)], (0, 0), 4)
    assert result.predictor == (0, 0)
    result = lce.search(block, win, [(lce.ZERO, 0), ((10, 6), 500), ((12, -4), 300)], (0, 0), 4)
    assert result.predictor == (10, 0)


def test_frame_edges_in_the_model():
    case, frames = edge_case()
    for frame, (current, forward, backward, colocated) in zip(frames, case["frames"]):
        wb = np.shape(current)[1] // 8
        beats, results = frame_with(current, forward, backward, colocated, case["lam"])
        assert beats == frame.beats[:-1]
        for block in frame.blocks:
            predictions = lce.intra_predictions(np.asarray(current, dtype=np.int32), block.n,
                                                block.m)
            if block.m == 0:
                assert (predictions[1] == 128).all()
            if block.n == 0:
                assert (predictions[2] == 128).all()
            for result in (block.forward, block.backward):
                left = results[block.n - 1, block.m] if block.n else None
                top = results[block.n, block.m - 1] if block.m else None
                right = results[block.n + 1, block.m - 1] if block.m and block.n < wb - 1 else None
                ref = 0 if result is block.forward else 1
                found = [(getattr(b, ("forward", "backward")[ref]).vector,
                          getattr(b, ("forward", "backward")[ref]).cost) if b else (lce.ZERO, 0)
                         for b in (left, top, right)]
                expected = lce.clamp(tuple(lce.median3(*(v[k] for v, _ in found))
                                           for k in (0, 1)))
                assert result.predictor == expected
                seed0 = next(c for index, _, c in result.candidates if index == 0)
                assert result.skipped == (seed0 < max(c for _, c in found))


def test_edge_case_sees_outside_costs():
    # Outside neighbours at the largest cost make the first column skip and miss
    case, frames = edge_case()
    current, forward, backward, colocated = case["frames"][1]
    beats, _ = frame_with(current, forward, backward, colocated, case["lam"],
                          outside_cost=lce.COST_MAX)
    wb = np.shape(current)[1] // 8
    changed = {k // 2 for k, (a, b) in enumerate(zip(beats, frames[1].beats)) if a != b}
    assert wb in changed


def test_edge_case_sees_stale_line_memories():
    # The second frame's first row would differ if it read the first frame's last row
    case, frames = edge_case()
    previous = case["frames"][0][0]
    wb = np.shape(previous)[1] // 8
    above = ([frames[0].blocks[-wb + n] for n in range(wb)], np.asarray(previous)[-1])
    current, forward, backward, colocated = case["frames"][1]
    beats, _ = frame_with(current, forward, backward, colocated, case["lam"], above=above)
    changed = [k for k in range(2 * wb) if beats[k] != frames[1].beats[k]]
    intra_changed = [k for k in changed if k % 2 == 0
                     and beats[k][0] & 0x3FFFF != frames[1].beats[k][0] & 0x3FFFF]
    vectors_changed = [k for k in changed if k % 2 == 0
                       and beats[k][0] >> 32 != frames[1].beats[k][0] >> 32]
    assert intra_changed and vectors_changed


# Generated cases

def test_cases_up_to_date():
    import gen_cases
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.main(directory)
        names = sorted(os.listdir(directory))
        assert names == sorted(os.listdir(gen_cases.CASES))
        match, mismatch, errors = filecmp.cmpfiles(directory, gen_cases.CASES, names,
                                                   shallow=False)
        assert not mismatch and not errors


if __name__ == "__main__":
    failed = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failed else 0)
