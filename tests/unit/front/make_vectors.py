#!/usr/bin/env python3
"""Write a stripe and the model's output as one hex word a line, for top_tb.sv."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import dnr_model  # noqa: E402


def random_case(width, height, seed):
    rng = random.Random(seed)
    thresholds = sorted(rng.randrange(0, 400) for _ in range(64))
    qp_map = [[rng.randrange(0, 256) for _ in range(width // 8)] for _ in range(height // 8)]
    base = [[rng.randrange(100, 900) for _ in range(width // 8 + 1)] for _ in range(height // 8 + 1)]
    samples = []
    for r in range(height):
        row = []
        for c in range(width):
            value = base[r // 8][c // 8] + rng.randrange(-60, 61)
            row.append(min(max(value, 0), 1023))
        samples.append(row)
    return thresholds, qp_map, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--case", help="stripe case file; default is a random stripe")
    parser.add_argument("--width", type=int, default=24)
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.case:
        width, height, thresholds, qp_map, samples = dnr_model.read_case(args.case)
    else:
        width, height = args.width, args.height
        thresholds, qp_map, samples = random_case(width, height, args.seed)
    image = dnr_model.denoise_stripe(width, height, thresholds, qp_map, samples)

    words = [width, height] + list(thresholds)
    words += [value for row in qp_map for value in row]
    words += [value for row in samples for value in row]
    words += [value for row in image for value in row]
    with open(args.output, "w") as handle:
        handle.write("\n".join(f"{word:x}" for word in words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
