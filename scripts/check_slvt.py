#!/usr/bin/env python3
"""SLVT share of the routed standard cells, at most 25%, over one level or a block and the top that places it.

Seen to fail on a copy of the routed netlist with every INVx1 and AO32x1 made SLVT (37.3%), and over both levels
of dnr3 with every INV, BUF, NAND, NOR, XOR and XNOR of the lane made SLVT (25.7%).
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", help="routed netlist; given once for each level")
parser.add_argument("--limit", type=float, default=25.0)
args = parser.parse_args()
args.netlist = args.netlist or ["build/layout/8_final.v"]

# Cells by module
# Fill, decap and taps carry no logic and are left out, as in the layout reports. A module that
# another one instantiates counts once for every instance.
text = "\n".join(open(path).read() for path in args.netlist)
modules = re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S)
if not modules:
    sys.exit("slvt: FAIL, no module found in %s" % " ".join(args.netlist))
names = [name for name, body in modules]
counts = {}
children = {}
cell_pattern = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S", re.M)
for name, body in modules:
    counts[name] = collections.Counter()
    for base, flavor in cell_pattern.findall(body):
        if not base.startswith(("FILLER", "DECAP", "TAPCELL")):
            counts[name][flavor] += 1
    children[name] = collections.Counter(re.findall(r"^\s*(%s)\s+\S+\s*\(" % "|".join(names), body, re.M))

tops = [name for name in names if not any(children[other][name] for other in names)]
if len(tops) != 1:
    sys.exit("slvt: FAIL, %d top modules (%s)" % (len(tops), " ".join(tops)))


def total(name):
    cells = collections.Counter(counts[name])
    for child, copies in children[name].items():
        for flavor, count in total(child).items():
            cells[flavor] += copies * count
    return cells


for name in names:
    copies = sum(children[other][name] for other in names)
    print("slvt: %-10s %s%s" % (name, ", ".join("%s %d" % item for item in sorted(counts[name].items())),
                                 " (x%d)" % copies if copies else ""))
cells = total(tops[0])
count = sum(cells.values())
if count == 0:
    sys.exit("slvt: FAIL, no standard cells found in %s" % " ".join(args.netlist))
share = 100.0 * cells["SL"] / count
if share > args.limit:
    sys.exit("slvt: FAIL, %.1f%% SLVT of %d cells, over %.0f%%" % (share, count, args.limit))
print("slvt: PASS, %.1f%% SLVT of %d cells (limit %.0f%%)" % (share, count, args.limit))
