#!/usr/bin/env python3
"""Batch issue times, STALL_CYCLES and MAX_LATENCY of a stripe, from the specification's issue rule.

We model a stripe that starts from idle with the pixel and QP inputs always valid and the output
always ready. A batch is then ready as soon as the 8-cycle gap after the previous issue has run
out, and it waits only for the carried words that it reads, which batch b + 2 of the pass before
writes (or that pass's last batch). STALL_CYCLES counts the cycles that it waits past the gap.

The readiness rule holds at W = 16 and 24. At W = 8 and 32 the input rows that a pass needs can
arrive after the gap, because their line-buffer macro still holds a parked row, and the model then
counts too many cycles (172 against 133 at 8 x 16, 44 against 41 at 32 x 16).
"""

import argparse
import sys

# A batch that reads the carried words of batch d may issue WRITTEN_LATENCY + n cycles after d, where
# n is the number of words that d writes into each row. Row 7 of d updates the tile 44 cycles after
# the issue (the window latency of 44 counts from the first read, which is in the cycle after the
# issue, and includes both ends). Two drain registers follow, word w of the drain is written w cycles
# later, so the last one at n - 1, and three registers lead from that write to the store's agreement.
WRITTEN_LATENCY = 44 + 2 - 1 + 3
ISSUE_GAP = 8

# Line-buffer reads of one row for a batch: three words at two and four lanes, two at three
ROW_READS = {2: 3, 3: 2, 4: 3}

# generated table of the bench's stall run
BENCH_LANES = 2
BENCH_STRIPES = ((16, 16), (16, 40), (24, 40))


def batches(width, lanes):
    """Batches in a pass: (W - 8) / 2 + 1 windows, LANES to a batch."""
    windows = (width - 8) // 2 + 1
    return -(-windows // lanes)


def drain_words(width, lanes, index, count):
    """Store words that batch index of count writes into each carried row.

    A batch drains 2 * LANES columns, or the rest of the row in the last batch, after the one or
    two sums that the batch before left over past its last whole word.
    """
    step = 2 * lanes
    column = step * index
    phase = column % 3
    if index < count - 1:
        return (phase + step) // 3
    return -(-(phase + width - column) // 3)


def issue_times(width, height, lanes=2):
    """Issue cycle of every batch, one list a pass, counted from the first issue of the stripe."""
    if width % 8 or not 8 <= width <= 768 or height % 8 or height < 8:
        raise ValueError(f"stripe {width} x {height} is not a multiple of 8 within 768 wide")
    if lanes not in (2, 3):
        raise ValueError("the carried-row store supports 2 and 3 lanes")

    count = batches(width, lanes)
    ahead = 2 if lanes == 2 else 1
    written = [WRITTEN_LATENCY + drain_words(width, lanes, b, count) for b in range(count)]

    passes = []
    last = None
    for number in range((height - 8) // 2 + 1):
        times = []
        for b in range(count):
            ready = 0 if last is None else last + ISSUE_GAP
            issue = ready

            # pass 0 fills zeros and reads no carried word
            if number > 0:
                source = min(b + ahead, count - 1)
                issue = max(ready, passes[-1][source] + written[source])
            times.append(issue)
            last = issue
        passes.append(times)
    return passes


def never_waits(width, height, lanes=2):
    """True when no batch of the stripe can wait for a carried word, whatever the gaps between issues.

    Batches issue at least ISSUE_GAP cycles apart, so a batch lies at least ISSUE_GAP times its
    distance in issue order behind the batch whose words it reads. Gaps in the input or at the
    output only stretch that distance. A stripe of one pass reads no carried word.
    """
    count = batches(width, lanes)
    ahead = 2 if lanes == 2 else 1
    if height == 8:
        return True
    for b in range(count):
        source = min(b + ahead, count - 1)
        distance = count - source + b
        if ISSUE_GAP * distance < WRITTEN_LATENCY + drain_words(width, lanes, source, count):
            return False
    return True


def wait_free_width(lanes=2):
    """Narrowest width from which every stripe, of any height, never waits."""
    width = 768
    while width > 8 and never_waits(width - 8, 16, lanes):
        width -= 8
    return width


def window_latency(lanes=2):
    """MAX_LATENCY of every stripe, since every window takes as long from its first read to row 7.

    Row 0 reaches the lane's input register two cycles after the last of its serial reads, spends
    LANE_LATENCY (30) cycles in the lane, and updates the tile a cycle later. Row 7 follows seven
    cycles behind, and both end cycles count.
    """
    return ROW_READS[lanes] + 2 + 30 + 1 + 7 + 1


def stall_cycles(width, height, lanes=2):
    """STALL_CYCLES after the stripe: cycles in which a ready batch waited for the store."""
    total = 0
    last = None
    for times in issue_times(width, height, lanes):
        for issue in times:
            if last is not None:
                total += issue - (last + ISSUE_GAP)
            last = issue
    return total


def bench_table():
    """The include file of the top-level bench with the expected counts."""
    expected = [stall_cycles(w, h, BENCH_LANES) for w, h in BENCH_STRIPES]
    lines = [
        "// Generated by model/issue_schedule.py --svh; edit the generator, not this file.",
        "// Issue rule and MAX_LATENCY of every stripe, and STALL_CYCLES of stripes started from idle",
        "// with the input always valid and the output always ready",
        f"localparam int STALL_LANES = {BENCH_LANES};",
        f"localparam int STALL_WRITTEN_LATENCY = {WRITTEN_LATENCY};",
        f"localparam int STALL_ISSUE_GAP = {ISSUE_GAP};",
        f"localparam int STALL_FREE_WIDTH = {wait_free_width(BENCH_LANES)};",
        f"localparam int WINDOW_LATENCY = {window_latency(BENCH_LANES)};",
        f"localparam int STALL_STRIPES = {len(BENCH_STRIPES)};",
        "localparam int STALL_WIDTH[STALL_STRIPES] = '{"
        + ", ".join(str(w) for w, _ in BENCH_STRIPES) + "};",
        "localparam int STALL_HEIGHT[STALL_STRIPES] = '{"
        + ", ".join(str(h) for _, h in BENCH_STRIPES) + "};",
        "localparam int STALL_EXPECTED[STALL_STRIPES] = '{"
        + ", ".join(str(e) for e in expected) + "};",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Issue times and STALL_CYCLES of narrow stripes.")
    parser.add_argument("stripes", nargs="*", help="WxH, for example 16x40")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--issues", action="store_true", help="also print each pass's issue cycles")
    parser.add_argument("--svh", help="write the bench's table to this file")
    parser.add_argument("--check", help="fail if this bench table differs from the model")
    args = parser.parse_args(argv)

    for text in args.stripes:
        width, height = (int(v) for v in text.lower().split("x"))
        print(f"{width} x {height}: STALL_CYCLES {stall_cycles(width, height, args.lanes)}, "
              f"MAX_LATENCY {window_latency(args.lanes)}"
              + (", never waits" if never_waits(width, height, args.lanes) else ""))
        if args.issues:
            for number, times in enumerate(issue_times(width, height, args.lanes)):
                print(f"  pass {number}: " + " ".join(str(t) for t in times))

    if args.svh:
        with open(args.svh, "w") as handle:
            handle.write(bench_table())
    if args.check:
        with open(args.check) as handle:
            if handle.read() != bench_table():
                print(f"{args.check} differs from the model; write it again with --svh")
                return 1
        print(f"{args.check} matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
