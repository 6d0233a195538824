#!/usr/bin/env python3
"""SLVT share of the routed netlist's standard cells, at most 25%.

Seen to fail on a copy of the routed netlist with every INVx1 and AO32x1 made SLVT (37.3%).
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/8_final.v")
parser.add_argument("--limit", type=float, default=25.0)
args = parser.parse_args()

# Fill, decap and taps carry no logic and are left out, as in the layout reports.
counts = collections.Counter()
pattern = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S", re.M)
for base, flavor in pattern.findall(open(args.netlist).read()):
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    counts[flavor] += 1

total = sum(counts.values())
if total == 0:
    sys.exit("slvt: FAIL, no standard cells found in %s" % args.netlist)
share = 100.0 * counts["SL"] / total
for flavor, count in sorted(counts.items()):
    print("slvt: %-3s %7d cells" % (flavor, count))
if share > args.limit:
    sys.exit("slvt: FAIL, %.1f%% SLVT of %d cells, over %.0f%%" % (share, total, args.limit))
print("slvt: PASS, %.1f%% SLVT of %d cells (limit %.0f%%)" % (share, total, args.limit))
