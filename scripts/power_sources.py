#!/usr/bin/env python3
"""Print the [power] feed points of signoff/dnr.toml for a DEF: power_sources.py DEF"""
import re
import sys

# The SoC's bumps: one feed point on every second M9 strap of each rail, in rows about 50 um
# apart, which puts each rail's bumps about 43 x 54 um apart on the present outline.
BUMP_PITCH_UM = 50.0
STRAP_STEP = 2

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
height = (die[3] - die[1]) / units
rows = max(1, round(height / BUMP_PITCH_UM))
row_y = [die[1] / units + height * (k + 0.5) / rows for k in range(rows)]

special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    straps = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", block)
    columns = sorted({int(x) for x, _, _ in straps})[::STRAP_STEP]
    points = [f'["M9", {x / units:.3f}, {y:.3f}]' for x in columns for y in row_y]
    if not points:
        sys.exit(f"{net} has no M9 straps in {sys.argv[1]}")
    print(f"sources.{net} = [")
    for k in range(0, len(points), 4):
        print("    " + ", ".join(points[k:k + 4]) + ",")
    print("]")
