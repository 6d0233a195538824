#!/usr/bin/env python3
"""Bit-exact reference model of the Rumonge-DNR stripe denoiser."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import issue_schedule  # noqa: E402

# HEVC 8-point integer basis, row k is frequency k
BASIS = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)

SAMPLE_MAX = 1023
QP_MAX = 63
QP_ENTRIES = 64
THRESHOLD_MAX = 0xFFFF
MAX_WIDTH = 768
MAX_HEIGHT = 4095

# Forward shifts are the reference encoder's for 10-bit video, inverse shifts the standard's.
FORWARD_SHIFTS = (4, 9)
INVERSE_SHIFTS = (7, 10)

COEF_MIN = -(1 << 15)
COEF_MAX = (1 << 15) - 1
RECON_MIN = -(1 << 12)
RECON_MAX = (1 << 12) - 1
SW_MAX = (1 << 11) - 1
S_MIN = -(1 << 22)
S_MAX = (1 << 22) - 1


REGISTER_NAMES = ("STALL_CYCLES", "MAX_LATENCY", "AC_SURVIVORS", "FLAT_WINDOWS")


class BoundError(AssertionError):
    pass


def clip(value, low, high):
    return low if value < low else high if value > high else value


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def forward_transform(block):
    """Return C[v][u] (v vertical, u horizontal frequency) of an 8x8 block of samples."""
    first, second = FORWARD_SHIFTS

    # rows first
    rows = [[rounded_shift(sum(BASIS[k][c] * line[c] for c in range(8)), first)
             for k in range(8)]
            for line in block]

    # then columns
    return [[rounded_shift(sum(BASIS[v][r] * rows[r][u] for r in range(8)), second)
             for u in range(8)]
            for v in range(8)]


def inverse_transform(coefs):
    """Return x[r][c] from C[v][u], with the 16-bit clip after the column stage."""
    first, second = INVERSE_SHIFTS

    # columns first
    columns = [[clip(rounded_shift(sum(BASIS[v][r] * coefs[v][u] for v in range(8)), first),
                     COEF_MIN, COEF_MAX)
                for u in range(8)]
               for r in range(8)]

    # then rows
    return [[rounded_shift(sum(BASIS[u][c] * columns[r][u] for u in range(8)), second)
             for c in range(8)]
            for r in range(8)]


def apply_threshold(coefs, threshold):
    """Zero AC coefficients below the threshold and count the AC coefficients left."""
    kept = [row[:] for row in coefs]
    survivors = 0
    for v in range(8):
        for u in range(8):
            if v == 0 and u == 0:
                continue
            if abs(kept[v][u]) < threshold:
                kept[v][u] = 0
            if kept[v][u] != 0:
                survivors += 1
    return kept, survivors


def weight_of(survivors):
    return 64 // (1 + survivors)


def saturate_qp(value):
    return min(value, QP_MAX)


def window_qp(qp_map, r0, c0):
    """Highest QP of the one, two or four coded blocks under the window at (r0, c0)."""
    block_rows = {r0 >> 3, (r0 + 7) >> 3}
    block_cols = {c0 >> 3, (c0 + 7) >> 3}
    return max(saturate_qp(qp_map[br][bc]) for br in block_rows for bc in block_cols)


def denoise_window(block, threshold):
    """Return (weight, x, survivors, coefs) for one window, checking the datapath bounds."""
    coefs = forward_transform(block)
    for row in coefs:
        for value in row:
            if not COEF_MIN <= value <= COEF_MAX:
                raise BoundError(f"coefficient {value} outside 16-bit signed")

    kept, survivors = apply_threshold(coefs, threshold)
    x = inverse_transform(kept)
    for row in x:
        for value in row:
            if not RECON_MIN <= value <= RECON_MAX:
                raise BoundError(f"reconstructed sample {value} outside 13-bit signed")

    return weight_of(survivors), x, survivors, coefs


def stripe_statistics(window_log):
    """AC_SURVIVORS and FLAT_WINDOWS of a stripe, from the window log of denoise_stripe."""
    survivors = [entry[4] for entry in window_log]
    return sum(survivors), survivors.count(0)


def stripe_registers(width, height, window_log, lanes):
    """The four statistics registers after a stripe started from idle, input always valid and
    output always ready, in the order STALL_CYCLES, MAX_LATENCY, AC_SURVIVORS, FLAT_WINDOWS."""
    ac_survivors, flat_windows = stripe_statistics(window_log)
    return (issue_schedule.stall_cycles(width, height, lanes), issue_schedule.window_latency(lanes),
            ac_survivors, flat_windows)


def normalize(weighted_sum, weight_sum):
    return clip((2 * weighted_sum + weight_sum) // (2 * weight_sum), 0, SAMPLE_MAX)


def check_stripe(width, height, thresholds, qp_map, samples):
    if width % 8 or not 8 <= width <= MAX_WIDTH:
        raise ValueError(f"width {width} must be a multiple of 8 from 8 to {MAX_WIDTH}")
    if height % 8 or not 8 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} must be a multiple of 8 from 8 to {MAX_HEIGHT}")
    if len(thresholds) != QP_ENTRIES:
        raise ValueError(f"threshold table has {len(thresholds)} entries, not {QP_ENTRIES}")
    if any(not 0 <= t <= THRESHOLD_MAX for t in thresholds):
        raise ValueError("threshold outside 16-bit unsigned")
    if len(qp_map) != height // 8 or any(len(row) != width // 8 for row in qp_map):
        raise ValueError("QP map must be H/8 rows of W/8 entries")
    if any(not 0 <= q <= 255 for row in qp_map for q in row):
        raise ValueError("QP byte outside 0 to 255")
    if len(samples) != height or any(len(row) != width for row in samples):
        raise ValueError("sample image must be H rows of W samples")
    if any(not 0 <= s <= SAMPLE_MAX for row in samples for s in row):
        raise ValueError("sample outside 10 bits")


def denoise_stripe(width, height, thresholds, qp_map, samples, window_log=None):
    """Denoise one stripe and return the output image as H lists of W samples.

    thresholds is the 64-entry table, qp_map H/8 rows of W/8 QP bytes (0 to 255, saturated
    here) and samples H rows of W 10-bit samples. If window_log is a list, one tuple
    (r0, c0, qp, threshold, survivors, weight) is appended to it for every window.
    """
    check_stripe(width, height, thresholds, qp_map, samples)

    weight_sums = [[0] * width for _ in range(height)]
    weighted_sums = [[0] * width for _ in range(height)]

    # one pass per even origin row, windows in column order
    for r0 in range(0, height - 7, 2):
        strip = samples[r0:r0 + 8]
        for c0 in range(0, width - 7, 2):
            qp = window_qp(qp_map, r0, c0)
            threshold = thresholds[qp]
            block = [line[c0:c0 + 8] for line in strip]
            weight, x, survivors, _ = denoise_window(block, threshold)
            if window_log is not None:
                window_log.append((r0, c0, qp, threshold, survivors, weight))

            for r in range(8):
                sw_row = weight_sums[r0 + r]
                s_row = weighted_sums[r0 + r]
                x_row = x[r]
                for c in range(8):
                    sw_row[c0 + c] += weight
                    s_row[c0 + c] += weight * x_row[c]

    # partial sum fields and the division
    output = []
    for r in range(height):
        line = []
        for c in range(width):
            weight_sum = weight_sums[r][c]
            weighted_sum = weighted_sums[r][c]
            if not 1 <= weight_sum <= SW_MAX:
                raise BoundError(f"weight sum {weight_sum} at ({r}, {c}) outside 11 bits")
            if not S_MIN <= weighted_sum <= S_MAX:
                raise BoundError(f"weighted sum {weighted_sum} at ({r}, {c}) outside 23-bit signed")
            line.append(normalize(weighted_sum, weight_sum))
        output.append(line)
    return output


# Case files are plain text: comment lines start with '#', then 'width W', 'height H',
# 'threshold' with 64 values, H/8 'qp' lines of W/8 values and H 'row' lines of W samples.
# An expected-output file has the same width and height lines and H 'row' lines.

def parse_lines(lines):
    fields = {"qp": [], "row": []}
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        key, *values = text.split()
        try:
            numbers = [int(v, 0) for v in values]
        except ValueError:
            raise ValueError(f"line {number}: values must be integers") from None
        if key in ("qp", "row"):
            fields[key].append(numbers)
        elif key in ("width", "height", "threshold"):
            if key in fields:
                raise ValueError(f"line {number}: second '{key}' line")
            fields[key] = numbers
        else:
            raise ValueError(f"line {number}: unknown key '{key}'")
    for key in ("width", "height"):
        if len(fields.get(key, ())) != 1:
            raise ValueError(f"missing or malformed '{key}' line")
    return fields


def read_case(path):
    with open(path) as handle:
        fields = parse_lines(handle)
    if "threshold" not in fields:
        raise ValueError(f"{path}: no threshold line")
    return (fields["width"][0], fields["height"][0], fields["threshold"],
            fields["qp"], fields["row"])


def read_image(path):
    with open(path) as handle:
        fields = parse_lines(handle)
    width = fields["width"][0]
    height = fields["height"][0]
    image = fields["row"]
    if len(image) != height or any(len(row) != width for row in image):
        raise ValueError(f"{path}: image is not {height} rows of {width} samples")
    return width, height, image


def format_image(width, height, image, header):
    lines = [f"# {header}", f"width {width}", f"height {height}"]
    lines += ["row " + " ".join(str(s) for s in row) for row in image]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a stripe case.")
    parser.add_argument("case", help="stripe case file")
    parser.add_argument("-o", "--output", help="expected-output file to write (default stdout)")
    parser.add_argument("--windows", help="also write one line per window: r0 c0 qp threshold n w")
    parser.add_argument("--stats", action="store_true",
                        help="print the four statistics registers after the stripe on stderr")
    parser.add_argument("--lanes", type=int, default=3, help="lanes, for STALL_CYCLES and MAX_LATENCY")
    args = parser.parse_args(argv)

    width, height, thresholds, qp_map, samples = read_case(args.case)
    window_log = [] if args.windows or args.stats else None
    try:
        image = denoise_stripe(width, height, thresholds, qp_map, samples, window_log)
    except BoundError as error:
        print(f"{args.case}: bound violated: {error}", file=sys.stderr)
        return 1

    name = args.case.rsplit("/", 1)[-1]
    text = format_image(width, height, image, f"expected output of {name}, from model/dnr_model.py")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    if args.stats:
        registers = stripe_registers(width, height, window_log, args.lanes)
        print(f"{name}: " + ", ".join(f"{label} {value}" for label, value in zip(REGISTER_NAMES, registers)),
              file=sys.stderr)

    if args.windows:
        with open(args.windows, "w") as handle:
            handle.write("# r0 c0 qp threshold survivors weight\n")
            for entry in window_log:
                handle.write(" ".join(str(v) for v in entry) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
