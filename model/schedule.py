#!/usr/bin/env python3
"""Pass-level schedule of the search control: cycles per block, bubbles and stalls."""

import argparse
import random

# pipeline from E1
CAPTURE = 3
LANE_LATENCY = 5
BEST_LATENCY = 3
RESULT = CAPTURE + 7 + LANE_LATENCY + BEST_LATENCY

# input records
PREFILL_BEATS = 896
COLUMN_BEATS = 64
ROW_BEATS = 9

# the bidirectional pass captures its last current row 11 edges after E1
BUFFER_HOLD = 12

LONGEST_PASS = 9

# A refinement stage issues four edges after the result it needs and the bidirectional
# pass five, because their geometry takes register stages; seed 0 issues in the cycle after.
SETUP = 4
BIDIR_SETUP = 5

# A column record ends one edge after its last beat, once the window has written it. A
# block's header is taken in that cycle, so only a prefill waits for it.
DRAIN = 1

# A block's last row beat taken at the port at edge t leaves the skid buffer at t+1,
# with the rows flag registered there, and the search sees the rows in that cycle.
ROWS_LATENCY = 1

FORWARD = 0
BACKWARD = 1


class Pass:
    def __init__(self, kind, ref=None, vph=0, stage=None, seed0=False):
        self.kind = kind
        self.ref = ref
        self.vph = vph
        self.stage = stage
        self.seed0 = seed0
        self.long = bool(vph) or kind == "bidir"

    @property
    def rows(self):
        return 9 if self.long else 8

    @property
    def result(self):
        return RESULT + self.long

    @property
    def capture(self):
        return CAPTURE + self.long


class Chain:
    """One reference's search of one block: seeds, integer rows, half-pel rows."""

    def __init__(self, stages):
        self.stages = stages
        self.stage = 0
        self.queue = list(stages[0])
        self.ready = 0
        self.stage_end = 0
        self.final = None
        self.seed0_issue = None

    def issued(self, pss, t):
        self.queue.pop(0)
        self.stage_end = max(self.stage_end, t + pss.result)
        while not self.queue and self.stage < 3:
            self.stage += 1
            if self.stage == 3:
                self.final = self.stage_end
                return
            self.queue = list(self.stages[self.stage])
            self.ready = self.stage_end + SETUP

    def last(self):
        return self.stage == 2 and len(self.queue) == 1


class Block:
    def __init__(self, row, index, params, lanes):
        self.row = row
        self.index = index
        self.chains = [Chain(make_stages(ref, params[ref], lanes)) for ref in (FORWARD, BACKWARD)]
        self.intra = None
        self.bidir = None
        self.finish = None
        self.rows_flag = None
        self.rows_open = 0
        self.rows_offered = None
        self.rows_held = set()
        self.left = None
        self.right = None


def make_stages(ref, params, lanes):
    seeds_vph, skip, integer_rows, by_odd, span_edge = params
    seeds = [Pass("inter", ref, vph, 0, seed0=(i == 0)) for i, vph in enumerate(seeds_vph)]
    integer = []
    if not skip:
        # at 7 lanes an 8-offset row takes two passes
        for _ in range(integer_rows * (1 if lanes == 8 else 2)):
            integer.append(Pass("inter", ref, 0, 1))
    half = []
    for dy in (-1, 0, 1):
        vph = (by_odd + dy) & 1
        for _ in range(2 if span_edge else 1):
            half.append(Pass("inter", ref, vph, 2))
    return [seeds, integer, half]


def block_params(mix, rng):
    params = []
    for _ in (FORWARD, BACKWARD):
        if mix == "worst":
            params.append(([1] * 6, False, 3, 0, True))
        elif mix == "static":
            params.append(([0, 0], True, 3, 0, False))
        elif mix == "dense":
            seeds = [rng.randrange(2) for _ in range(6)]
            params.append((seeds, False, 3, rng.randrange(2), rng.randrange(8) == 0))
        else:
            seeds = [rng.randrange(2) for _ in range(rng.randint(1, 6))]
            skip = rng.randrange(4) == 0
            params.append((seeds, skip, 3, rng.randrange(2), rng.randrange(8) == 0))
    return params


# We count time in clock edges. A pass issued for edge t (its E1) holds the issue slot
# for t .. t+rows-1 and updates the running best at t+18, or t+19 for a vertical half-pel
# phase and for the bidirectional pass. The policy is the one that lce_search implements:
#
# * seed 0 of the next block in a row issues in the cycle after the left neighbour's
#   final result, and nothing else may hold the slot then;
# * a reference's last half-pel pass waits until the next block's buffer is free for
#   its rows; the second reference's also waits until those rows are in, and its result
#   lands at least 9 edges after the other reference's seed 0 is due, so that the two
#   seed 0 passes never meet;
# * then, in order: the bidirectional pass, the older block's intra pass, the refinement
#   passes of the older block (the pair that the stream is not writing first), those of
#   the newer block, the newer block's intra pass;
# * once one search of a block has ended, the other leaves the pair that the stream is
#   waiting to write alone.
#
# The block mixes are static (two seeds, skip, no span edge), plain (1 to 6 seeds, skip
# one block in four, span edge one in eight), dense (6 seeds, no skip) and worst (6 seeds
# on half-pel rows, span edge everywhere).
class Schedule:
    def __init__(self, lanes, width, rows, mix, seed, strict=True):
        self.lanes = lanes
        self.width = width
        self.strict = strict
        rng = random.Random(seed)
        self.blocks = []
        for row in range(rows):
            for n in range(width):
                self.blocks.append(Block(row, n, block_params(mix, rng), lanes))
        for before, after in zip(self.blocks, self.blocks[1:]):
            if before.row == after.row:
                before.right = after
                after.left = before
        # stream: prefill, then rows and columns of each block record
        self.records = []
        for first in range(0, len(self.blocks), width):
            self.records.append(("prefill", first, PREFILL_BEATS))
            for order in range(first, first + width):
                self.records.append(("rows", order, ROW_BEATS))
                self.records.append(("fcol", order, COLUMN_BEATS))
                self.records.append(("bcol", order, COLUMN_BEATS))
        self.record = 0
        self.left = self.records[0][2]
        self.drain_until = -1
        self.slot_free = 0
        self.pair_busy = [-1, -1]
        self.head = 0
        self.stats = {"bubble": 0, "reserve": 0, "stall": 0, "passes": 0}
        self.turnarounds = []

    # input stream, one beat an edge

    def released(self, order, t):
        return order < 0 or (self.blocks[order].bidir is not None and self.blocks[order].bidir < t)

    def buffer_free(self, order, t):
        # the record two ahead takes the buffer once the bidirectional and intra passes have
        # read it; the left column for intra has a register of its own
        old = order - 2
        if old < 0:
            return True
        block = self.blocks[old]
        if block.bidir is None or block.intra is None:
            return False
        return max(block.bidir, block.intra) + BUFFER_HOLD <= t

    def stream_step(self, t):
        if self.record >= len(self.records):
            return
        kind, order, _ = self.records[self.record]

        # the source offers every beat at once, so a beat of the rows that waits is held by us
        if kind == "rows":
            if not self.blocks[order].rows_open and t <= self.drain_until:
                self.blocks[order].rows_held.add(t)
            if self.left == 1 and self.blocks[order].rows_offered is None:
                self.blocks[order].rows_offered = t
        if t <= self.drain_until:
            return
        if kind == "prefill":
            ref = FORWARD if self.left > PREFILL_BEATS // 2 else BACKWARD
            ok = self.released(order - 1, t) and self.pair_busy[ref] < t
        elif kind == "rows":
            ok = self.buffer_free(order, t)
            if ok:
                self.blocks[order].rows_open += 1
        else:
            ref = FORWARD if kind == "fcol" else BACKWARD
            first = self.blocks[order].left is None
            ok = (first or self.released(order - 1, t)) and self.pair_busy[ref] < t
        if not ok:
            self.stats["stall"] += 1
            if kind == "rows":
                self.blocks[order].rows_held.add(t)
            return
        self.left -= 1
        if self.left:
            return
        if kind == "rows":
            self.blocks[order].rows_flag = t + ROWS_LATENCY
        self.record += 1
        if self.record < len(self.records):
            self.left = self.records[self.record][2]
            if kind == "bcol" and self.records[self.record][0] == "prefill":
                self.drain_until = t + DRAIN

    # scheduler

    def in_flight(self, t):
        while self.head < len(self.blocks) and self.blocks[self.head].finish is not None:
            self.head += 1
        out = []
        for block in self.blocks[self.head:self.head + 3]:
            if block.finish is not None:
                continue
            if block.rows_flag is None or block.rows_flag >= t:
                break
            out.append(block)
            if len(out) == 2:
                break
        return out

    def due(self, block, ref, t):
        """Edge at which the successor's seed 0 pass may have to issue, or None."""
        successor = block.right
        final = block.chains[ref].final
        if successor is None or final is None or successor.chains[ref].seed0_issue is not None:
            return None
        if successor.rows_flag is not None:
            complete = successor.rows_flag
        else:
            complete = t + ROW_BEATS - successor.rows_open + ROWS_LATENCY - 1
        return max(final, complete) + 1

    def armed(self, t):
        out = []
        for block in self.blocks[max(0, self.head - 1):self.head + 3]:
            for ref in (FORWARD, BACKWARD):
                due = self.due(block, ref, t)
                if due is not None:
                    out.append((block, ref, due))
        return out

    def candidates(self, t):
        out = []
        for age, block in enumerate(self.in_flight(t)):
            for ref in (FORWARD, BACKWARD):
                chain = block.chains[ref]
                if chain.stage == 3:
                    continue
                if chain.stage == 0:
                    left = block.left
                    if left is not None and (left.chains[ref].final is None or left.chains[ref].final >= t):
                        continue
                elif chain.ready > t:
                    continue
                out.append((chain.queue[0], block, ref, age))
            finals = [chain.final for chain in block.chains]
            if block.bidir is None and None not in finals and max(finals) + BIDIR_SETUP <= t:
                out.append((Pass("bidir"), block, None, age))
            if block.intra is None:
                out.append((Pass("intra"), block, None, age))
        return out

    def rank(self, candidate, t):
        pss, block, ref, age = candidate
        if pss.seed0:
            return (0, age)
        if pss.kind == "bidir":
            return (1, age)
        if pss.kind == "intra":
            return (2, age) if age == 0 else (4, age)
        busy = 1 if ref == self.writing(t) else 0
        return (3, age, busy, pss.stage, ref)

    def writing(self, t):
        """Pair that the stream is waiting to write, if only a pass holds it back."""
        if self.record >= len(self.records):
            return None
        kind, order, _ = self.records[self.record]
        if kind == "fcol" or kind == "bcol":
            if self.blocks[order].left is not None and not self.released(order - 1, t):
                return None
            return FORWARD if kind == "fcol" else BACKWARD
        return None

    def allowed(self, candidate, t, armed):
        pss, block, ref, _ = candidate
        # leave the pair to the stream once the block's other search has ended
        if self.strict and pss.kind == "inter" and not pss.seed0 and ref == self.writing(t):
            if block.chains[1 - ref].final is not None:
                return False
        # keep the slot free for a seed 0 pass that may fall due
        if not pss.seed0:
            for _, _, due in armed:
                if t + pss.rows > due:
                    return False
        # a final pass waits until the next block's buffer is free for its rows
        if pss.kind == "inter" and block.right is not None and block.chains[ref].last():
            right = block.right
            if right.rows_flag is None and not self.buffer_free(right.row * self.width + right.index, t):
                return False
        # a block's two searches end far enough apart for both seed 0 passes
        if pss.kind == "inter" and block.right is not None and block.chains[ref].last():
            other = block.chains[1 - ref]
            if other.final is not None and block.right.chains[1 - ref].seed0_issue is None:
                if block.right.rows_flag is None or block.right.rows_flag > t:
                    return False
                due = max(other.final, block.right.rows_flag) + 1
                if t + pss.result + 1 < due + LONGEST_PASS:
                    return False
        return True

    def turnaround(self, block, e0, capture):
        """Edges after E0 up to the capture of seed 0. An edge that ends the cycle in which
        the source first offered the block's last row beat, or an earlier one, is left out
        unless we held one of the block's first nine beats in that cycle."""
        return sum(1 for edge in range(e0 + 1, capture + 1)
                   if block.rows_offered < edge or edge in block.rows_held)

    def issue_step(self, t):
        if t < self.slot_free:
            return
        candidates = sorted(self.candidates(t), key=lambda c: self.rank(c, t))
        armed = self.armed(t)
        chosen = None
        for candidate in candidates:
            if self.allowed(candidate, t, armed):
                chosen = candidate
                break
        if chosen is None:
            self.stats["reserve" if candidates else "bubble"] += 1
            return
        pss, block, ref, _ = chosen
        self.stats["passes"] += 1
        self.slot_free = t + pss.rows
        if pss.kind == "bidir":
            block.bidir = t
            block.finish = t + pss.result
            self.pair_busy = [t + pss.rows, t + pss.rows]
        elif pss.kind == "intra":
            block.intra = t
        else:
            chain = block.chains[ref]
            self.pair_busy[ref] = t + pss.rows
            if pss.seed0:
                chain.seed0_issue = t
                if block.left is not None:
                    self.turnarounds.append(self.turnaround(block, block.left.chains[ref].final,
                                                            t + pss.capture))
            chain.issued(pss, t)

    def run(self):
        t = 0
        while self.blocks[-1].finish is None:
            self.stream_step(t)
            self.issue_step(t)
            t += 1
            if t > 400 * len(self.blocks) + 10_000:
                raise RuntimeError(f"no progress at edge {t}")
        return t


def run_case(lanes, mix, seed, rows, width, strict):
    schedule = Schedule(lanes, width, rows, mix, seed, strict)
    schedule.run()
    # the first row's end to the last row's end, prefills included
    ends = [schedule.blocks[(row + 1) * width - 1].finish for row in range(rows)]
    per_block = (ends[-1] - ends[0]) / ((rows - 1) * width)
    return schedule, per_block


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rows", type=int, default=3, help="block rows (the first only fills the pipeline)")
    parser.add_argument("--width", type=int, default=240, help="blocks in a row")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loose", action="store_true", help="let passes read the pair the stream is writing")
    args = parser.parse_args()

    print(f"{'lanes':>5} {'mix':>7} {'cycles/block':>12} {'bubbles':>8} {'held':>6} {'stalls':>7} {'turnaround':>10}")
    for lanes in (8, 7):
        for mix in ("static", "plain", "dense", "worst"):
            schedule, per_block = run_case(lanes, mix, args.seed, args.rows, args.width, not args.loose)
            blocks = len(schedule.blocks)
            stats = schedule.stats
            turn = max(schedule.turnarounds) if schedule.turnarounds else 0
            print(f"{lanes:>5} {mix:>7} {per_block:>12.1f} {stats['bubble'] / blocks:>8.1f} "
                  f"{stats['reserve'] / blocks:>6.1f} {stats['stall'] / blocks:>7.1f} {turn:>10}")


if __name__ == "__main__":
    main()
