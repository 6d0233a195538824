#!/usr/bin/env python3
"""Worst-case ranges of the transform datapath, computed from the integer basis."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from dnr_model import BASIS, SAMPLE_MAX  # noqa: E402

M = BASIS


def floor_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def forward_ranges():
    """Exact ranges of the first-stage outputs E[.][k] and of every coefficient C[v][u]."""
    first = []
    for k in range(8):
        high = sum(m * SAMPLE_MAX for m in M[k] if m > 0)
        low = sum(m * SAMPLE_MAX for m in M[k] if m < 0)
        first.append((floor_shift(low, 4), floor_shift(high, 4)))

    # rows of the window are independent, so every E[r][u] reaches its own extremes
    coefs = [[None] * 8 for _ in range(8)]
    for v in range(8):
        for u in range(8):
            low_e, high_e = first[u]
            high = sum(m * (high_e if m > 0 else low_e) for m in M[v])
            low = sum(m * (low_e if m > 0 else high_e) for m in M[v])
            coefs[v][u] = (floor_shift(low, 9), floor_shift(high, 9))
    return first, coefs


def gershgorin(matrix):
    return max(sum(abs(a) for a in row) for row in matrix)


def crossing(rise, fall, total):
    """max over a in [0, total] of min(rise(a), fall(a)), rise increasing, fall decreasing."""
    low, high = 0.0, total
    for _ in range(200):
        middle = (low + high) / 2
        if rise(middle) < fall(middle):
            low = middle
        else:
            high = middle
    return max(min(rise(a), fall(a)) for a in (low, high))


def reconstruction_range():
    """Bounds on x and on the inverse first-stage output G, for any set of kept AC coefficients.

    A kept set S (DC always in it) turns the window into x[r][c] = sum X[i][j] K_S(i, j) plus
    rounding. The entries of K_S add up to exactly 1, so x lies in
    [-1023 (L - 1) / 2, 1023 (L + 1) / 2] with L the 1-norm of K_S. L is bounded twice, by
    8 |K_S|_2 and by |K_all|_1 + 8 |K_notS|_2, and the two 2-norms share one budget.
    """
    gram = [[sum(M[a][i] * M[b][i] for i in range(8)) for b in range(8)] for a in range(8)]
    cross = [[sum(M[k][i] * M[k][j] for k in range(8)) for j in range(8)] for i in range(8)]
    eigen_1d = gershgorin(gram)
    row_sums = [sum(abs(M[v][r]) for v in range(8)) for r in range(8)]

    # coefficient error from the two forward roundings
    coef_error = max(sum(abs(m) for m in row) for row in M) / 2 / 512 + 0.5

    x_high = x_low = 0.0
    g_high = g_low = 0.0
    for r in range(8):
        for c in range(8):
            total = cross[r][r] * cross[c][c] / 2 ** 30
            eigen = eigen_1d ** 2 / 2 ** 30
            all_norm = (sum(abs(cross[i][r]) for i in range(8))
                        * sum(abs(cross[j][c]) for j in range(8)) / 2 ** 30)
            norm = crossing(lambda a: 8 * math.sqrt(eigen * a),
                            lambda a: all_norm + 8 * math.sqrt(eigen * (total - a)),
                            total)
            error = (coef_error * row_sums[r] * row_sums[c] / 2 ** 17
                     + 0.5 * row_sums[c] / 1024 + 0.5)
            x_high = max(x_high, SAMPLE_MAX * (norm + 1) / 2 + error)
            x_low = min(x_low, -SAMPLE_MAX * (norm - 1) / 2 - error)

        # G[r][u] = sum X[i][j] M[u][j] h(i) / 2^20, h the 1-D kept projection of row r
        total = cross[r][r]
        all_norm = sum(abs(cross[i][r]) for i in range(8))
        h_norm = crossing(lambda a: math.sqrt(8 * eigen_1d * a),
                          lambda a: all_norm + math.sqrt(8 * eigen_1d * (total - a)),
                          total)
        g_error = coef_error * row_sums[r] / 128 + 0.5
        for u in range(8):
            basis_norm = sum(abs(m) for m in M[u])
            if u == 0:
                offset = sum(M[0]) * M[0][r] * sum(M[0]) / 2 ** 20
                high = SAMPLE_MAX * (basis_norm * h_norm / 2 ** 20 + offset) / 2
                low = -SAMPLE_MAX * (basis_norm * h_norm / 2 ** 20 - offset) / 2
            else:
                high = SAMPLE_MAX * basis_norm * h_norm / 2 ** 21
                low = -high
            g_high = max(g_high, high + g_error)
            g_low = min(g_low, low - g_error)

    return (math.ceil(x_low), math.floor(x_high)), (math.ceil(g_low), math.floor(g_high))


def signed_fits(low, high, bits):
    return -(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1


def main():
    parser = argparse.ArgumentParser(description="Check the transform ranges against their widths.")
    parser.add_argument("--coef-bits", type=int, default=16)
    parser.add_argument("--recon-bits", type=int, default=13)
    args = parser.parse_args()

    first, coefs = forward_ranges()
    print("forward row stage E[.][k], k = 0..7:")
    for k, (low, high) in enumerate(first):
        print(f"  k = {k}: {low} .. {high}")
    coef_low = min(low for row in coefs for low, _ in row)
    coef_high = max(high for row in coefs for _, high in row)
    ac_peak = max(max(-low, high) for v, row in enumerate(coefs)
                  for u, (low, high) in enumerate(row) if (v, u) != (0, 0))
    print(f"coefficients: DC {coefs[0][0][0]} .. {coefs[0][0][1]}, largest AC magnitude {ac_peak}")

    (x_low, x_high), (g_low, g_high) = reconstruction_range()
    print(f"inverse column stage G, before its clip: {g_low} .. {g_high}")
    print(f"reconstructed x: {x_low} .. {x_high}")

    failures = []
    if not signed_fits(coef_low, coef_high, args.coef_bits):
        failures.append(f"coefficients {coef_low} .. {coef_high} exceed {args.coef_bits}-bit signed")
    if not signed_fits(g_low, g_high, args.coef_bits):
        failures.append(f"G {g_low} .. {g_high} exceeds {args.coef_bits}-bit signed")
    if not signed_fits(x_low, x_high, args.recon_bits):
        failures.append(f"x {x_low} .. {x_high} exceeds {args.recon_bits}-bit signed")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS coefficients and G fit {args.coef_bits}-bit signed, x fits {args.recon_bits}-bit signed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
