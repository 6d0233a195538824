#!/usr/bin/env python3
"""Print the [power] feed points of a sign-off configuration for a DEF: power_sources.py DEF"""
import re
import sys

# The SoC's bumps, on a 50 um grid for each rail. Both rails share the columns and take alternate
# rows, and the first column stands over the line buffer band, which draws the most current.
# A bump's pad covers 16 um of the M9 straps under it, so every strap of its rail whose centre
# lies under the pad is fed along that length, in squares of the strap's width.
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
FIRST_COLUMN = 0.32
FIRST_ROW = {"VDD": 0.75, "VSS": 0.25}

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = die[2] - die[0]
height = die[3] - die[1]
columns = max(1, round(width / BUMP_PITCH_UM))
rows = max(1, round(height / BUMP_PITCH_UM))
bump_x = [die[0] + width * (k + FIRST_COLUMN) / columns for k in range(columns)]

special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
written = set()
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in FIRST_ROW:
        continue
    straps = [(int(w) / units, int(x) / units, int(y0) / units, int(y1) / units)
              for w, x, y0, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", block)]
    bump_y = [die[1] + height * (k + FIRST_ROW[net]) / rows for k in range(rows)]
    points = []
    for bx in bump_x:
        for by in bump_y:
            for strap_width, x, y0, y1 in sorted(set(straps), key=lambda strap: strap[1]):
                if abs(x - bx) > PAD_UM / 2:
                    continue
                low = max(by - PAD_UM / 2, y0) + strap_width / 2
                high = min(by + PAD_UM / 2, y1) - strap_width / 2
                count = int((high - low) / strap_width + 1e-6) + 1
                step = (high - low) / max(1, count - 1)
                points += [(x, low + k * step) for k in range(count)]
    if not points:
        sys.exit(f"{net} has no M9 straps under its bumps in {sys.argv[1]}")
    print(f"sources.{net} = [")
    for k in range(0, len(points), 4):
        print("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[k:k + 4]) + ",")
    print("]")
    written.add(net)
if written != set(FIRST_ROW):
    sys.exit(f"no supply straps for {', '.join(sorted(set(FIRST_ROW) - written))} in {sys.argv[1]}")
