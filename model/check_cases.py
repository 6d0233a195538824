#!/usr/bin/env python3
"""Check the reference model against the golden cases in tests/cases/."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dnr_model  # noqa: E402


def check(case_path, statistics):
    """Return None when the model matches the expected file, else a one-line reason.

    The four statistics registers after the stripe, run from idle at the bench's lane count, are
    appended to statistics.
    """
    expected_path = case_path[:-len(".case")] + ".expected"
    if not os.path.exists(expected_path):
        return f"no {os.path.basename(expected_path)}"

    try:
        width, height, thresholds, qp_map, samples = dnr_model.read_case(case_path)
        expected_width, expected_height, expected = dnr_model.read_image(expected_path)
        window_log = []
        image = dnr_model.denoise_stripe(width, height, thresholds, qp_map, samples, window_log)
    except (ValueError, dnr_model.BoundError) as error:
        return str(error)
    statistics.extend(dnr_model.stripe_registers(width, height, window_log, dnr_model.issue_schedule.BENCH_LANES))

    if (expected_width, expected_height) != (width, height):
        return f"expected file is {expected_width} x {expected_height}, case is {width} x {height}"

    for r in range(height):
        for c in range(width):
            if image[r][c] != expected[r][c]:
                return f"row {r} column {c}: model {image[r][c]}, expected {expected[r][c]}"
    return None


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Compare the model with the golden cases.")
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()

    # files named bench_* belong to the testbench, not to this set
    paths = sorted(p for p in glob.glob(os.path.join(args.cases, "*.case"))
                   if not os.path.basename(p).startswith("bench_"))
    if not paths:
        print(f"no golden cases in {args.cases}")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for path in paths:
        statistics = []
        reason = check(path, statistics)
        name = os.path.basename(path)
        if reason is None:
            registers = ", ".join(f"{label} {value}" for label, value in zip(dnr_model.REGISTER_NAMES, statistics))
            print(f"PASS {name} ({registers})")
        else:
            failed += 1
            print(f"FAIL {name}: {reason}")

    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
