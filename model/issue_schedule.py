#!/usr/bin/env python3
"""Batch issue times, STALL_CYCLES, MAX_LATENCY and the workload figures, from the specification's issue rule.

We model a stripe that starts from idle with the pixel and QP inputs always valid and the output
always ready. A batch is then ready as soon as the 8-cycle gap after the previous issue has run
out, and it waits only for the carried words that it reads, which batch b + 2 (two lanes) or
b + 1 (three lanes) of the pass before writes, or that pass's last batch. STALL_CYCLES counts the
cycles that it waits past the gap.

At two lanes the readiness rule holds at W = 16 and 24. At W = 8 and 32 the input rows that a pass
needs can arrive after the gap, because their line-buffer macro still holds a parked row, and the
model then counts too many cycles (172 against 133 at 8 x 16, 44 against 41 at 32 x 16). At three
lanes a pass is shorter, and from the second pass that reads carried words on, every narrow width
meets the same effect: the batch waits for the store and its input rows at once, and only the
cycles in which it is ready count. The model is then exact only for pass 1, which reads input rows
from macros that held no parked row, and its whole-stripe count is the most that the stripe can
wait (16 x 16 counts 155 against 176, 24 x 40 426 against 576).
"""

import argparse
import sys

# Cycles that a window row spends in a lane: three registers in each of the four engines, two 8-cycle
# transposes, threshold-and-count, the weight multiply and, from the derivative on, the register at
# the lane's inputs
LANE_LATENCY = 31
ISSUE_GAP = 8

# Line-buffer reads of one row for a batch: three words at two and four lanes, two at three
ROW_READS = {2: 3, 3: 2, 4: 3}

# generated table of the bench's stall run
BENCH_LANES = 3
BENCH_STRIPES = ((16, 16), (16, 40), (24, 40), (48, 40))

# The workload stripe, and the cycles before its first batch: words 0 and 1 of row 7 must be in, which
# is beat 7 * W / 8 + 2 of the input
WORKLOAD = (768, 1080)
SUMS_PER_CYCLE_IN_FLUSH = 2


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


def window_latency(lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """MAX_LATENCY of every stripe, since every window takes as long from its first read to row 7.

    Row 0 reaches the lane's input register two cycles after the last of its serial reads, spends
    the lane's latency there, and updates the tile a cycle later. Row 7 follows seven cycles
    behind, and both end cycles count.
    """
    return ROW_READS[lanes] + 2 + lane_latency + 1 + 7 + 1


def written_latency(lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """Cycles from a batch's issue until the carried words it writes may be read, less its word count.

    The first read is in the cycle after the issue, so row 7 updates the tile MAX_LATENCY cycles
    after the issue. Two drain registers follow, word w of the drain is written w cycles later, so
    the last one at n - 1, and three registers lead from that write to the store's agreement.
    """
    return window_latency(lanes, lane_latency) + 2 - 1 + 3


def ahead_of(lanes):
    """Batches between a batch and the one of the pass before that completes its last carried word."""
    return 2 if lanes == 2 else 1


def check_geometry(width, height, lanes):
    if width % 8 or not 8 <= width <= 768 or height % 8 or height < 8:
        raise ValueError(f"stripe {width} x {height} is not a multiple of 8 within 768 wide")
    if lanes not in (2, 3):
        raise ValueError("the carried-row store supports 2 and 3 lanes")


def issue_times(width, height, lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """Issue cycle of every batch, one list a pass, counted from the first issue of the stripe."""
    check_geometry(width, height, lanes)
    count = batches(width, lanes)
    ahead = ahead_of(lanes)
    latency = written_latency(lanes, lane_latency)
    written = [latency + drain_words(width, lanes, b, count) for b in range(count)]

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


def never_waits(width, height, lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """True when no batch of the stripe can wait for a carried word, whatever the gaps between issues.

    Batches issue at least ISSUE_GAP cycles apart, so a batch lies at least ISSUE_GAP times its
    distance in issue order behind the batch whose words it reads. Gaps in the input or at the
    output only stretch that distance. A stripe of one pass reads no carried word.
    """
    count = batches(width, lanes)
    ahead = ahead_of(lanes)
    latency = written_latency(lanes, lane_latency)
    if height == 8:
        return True
    for b in range(count):
        source = min(b + ahead, count - 1)
        distance = count - source + b
        if ISSUE_GAP * distance < latency + drain_words(width, lanes, source, count):
            return False
    return True


def wait_free_width(lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """Narrowest width from which every stripe, of any height, never waits."""
    width = 768
    while width > 8 and never_waits(width - 8, 16, lanes, lane_latency):
        width -= 8
    return width


def stall_cycles(width, height, lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """STALL_CYCLES after the stripe: cycles in which a ready batch waited for the store."""
    total = 0
    last = None
    for times in issue_times(width, height, lanes, lane_latency):
        for issue in times:
            if last is not None:
                total += issue - (last + ISSUE_GAP)
            last = issue
    return total


def first_pass_stall(width, height, lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """Cycles that the batches of pass 1 wait for the store, the least that a stripe of more than one
    pass can count when it starts from idle with the input always valid."""
    if height == 8:
        return 0
    times = issue_times(width, 16, lanes, lane_latency)
    gaps = [later - earlier - ISSUE_GAP for earlier, later in zip(times[0][-1:] + times[1][:-1], times[1])]
    return sum(gaps)


def workload_figures(lanes=BENCH_LANES, lane_latency=LANE_LATENCY):
    """The bench figures of the workload stripe, from the issue rule and the fixed costs around it.

    The bound counts the input up to the first batch and every batch at the full rate, which no
    run can beat. The estimate adds the last window's latency and the flush of the six carried rows
    through the dividers. It leaves out the readout of the last parked row and the output of the
    last row behind it, a few hundred cycles.
    """
    width, height = WORKLOAD
    samples = width * height
    fill = 7 * width // 8 + 2
    passes = issue_times(width, height, lanes, lane_latency)
    issued = passes[-1][-1] + ISSUE_GAP
    bound = fill + issued
    estimate = bound + window_latency(lanes, lane_latency) + 6 * width // SUMS_PER_CYCLE_IN_FLUSH
    figures = {
        "output_samples": samples,
        "bound_cycles": bound,
        "estimate_cycles": estimate,
        "rf_stall_cycles": stall_cycles(width, height, lanes, lane_latency),
        "window_latency_cycles": window_latency(lanes, lane_latency),
    }
    for name, cycles in (("bound", bound), ("estimate", estimate)):
        figures[f"{name}_throughput_pct"] = 100 * samples / cycles / (lanes / 2)
        figures[f"{name}_output_samples_per_kcycle"] = 1000 * samples / cycles
    return figures


def bench_table():
    """The include file of the top-level bench with the expected counts."""
    expected = [stall_cycles(w, h, BENCH_LANES) for w, h in BENCH_STRIPES]
    least = [first_pass_stall(w, h, BENCH_LANES) for w, h in BENCH_STRIPES]
    workload = workload_figures(BENCH_LANES)
    lines = [
        "// Generated by model/issue_schedule.py --svh; edit the generator, not this file.",
        "// Issue rule and MAX_LATENCY of every stripe, STALL_CYCLES of stripes started from idle",
        "// with the input always valid and the output always ready, and the workload's cycle bound",
        f"localparam int STALL_LANES = {BENCH_LANES};",
        f"localparam int STALL_WRITTEN_LATENCY = {written_latency(BENCH_LANES)};",
        f"localparam int STALL_ISSUE_GAP = {ISSUE_GAP};",
        f"localparam int STALL_FREE_WIDTH = {wait_free_width(BENCH_LANES)};",
        f"localparam int WINDOW_LATENCY = {window_latency(BENCH_LANES)};",
        f"localparam int WORKLOAD_BOUND_CYCLES = {workload['bound_cycles']};",
        f"localparam int STALL_STRIPES = {len(BENCH_STRIPES)};",
        "localparam int STALL_WIDTH[STALL_STRIPES] = '{"
        + ", ".join(str(w) for w, _ in BENCH_STRIPES) + "};",
        "localparam int STALL_HEIGHT[STALL_STRIPES] = '{"
        + ", ".join(str(h) for _, h in BENCH_STRIPES) + "};",
        "localparam int STALL_EXPECTED[STALL_STRIPES] = '{"
        + ", ".join(str(e) for e in expected) + "};",
        "localparam int STALL_FIRST_PASS[STALL_STRIPES] = '{"
        + ", ".join(str(e) for e in least) + "};",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Issue times, STALL_CYCLES and the workload figures.")
    parser.add_argument("stripes", nargs="*", help="WxH, for example 16x40")
    parser.add_argument("--lanes", type=int, default=BENCH_LANES)
    parser.add_argument("--issues", action="store_true", help="also print each pass's issue cycles")
    parser.add_argument("--workload", action="store_true", help="print the figures of the workload stripe")
    parser.add_argument("--svh", help="write the bench's table to this file")
    parser.add_argument("--check", help="fail if this bench table differs from the model")
    args = parser.parse_args(argv)

    for text in args.stripes:
        width, height = (int(v) for v in text.lower().split("x"))
        print(f"{width} x {height}: STALL_CYCLES {stall_cycles(width, height, args.lanes)} "
              f"(pass 1 {first_pass_stall(width, height, args.lanes)}), "
              f"MAX_LATENCY {window_latency(args.lanes)}"
              + (", never waits" if never_waits(width, height, args.lanes) else ""))
        if args.issues:
            for number, times in enumerate(issue_times(width, height, args.lanes)):
                print(f"  pass {number}: " + " ".join(str(t) for t in times))

    if args.workload:
        figures = workload_figures(args.lanes)
        width, height = WORKLOAD
        print(f"workload {width} x {height} at {args.lanes} lanes: {figures['output_samples']} output samples")
        for name in ("bound", "estimate"):
            print(f"  {name}: {figures[name + '_cycles']} cycles, "
                  f"throughput_pct {figures[name + '_throughput_pct']:.2f}, "
                  f"output_samples_per_kcycle {figures[name + '_output_samples_per_kcycle']:.1f}")
        print(f"  rf_stall_cycles {figures['rf_stall_cycles']}, "
              f"window_latency_cycles {figures['window_latency_cycles']}")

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
