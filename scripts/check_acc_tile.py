#!/usr/bin/env python3
"""Cells of the accumulation register file in the routed netlist: kit standard cells, flops, no macro or latch.

Seen to fail on a copy of the routed netlist with one tile flop's master changed to DHLx1_ASAP7_75t_L.
"""

import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/8_final.v")
parser.add_argument("--instance", default="u_acc_tile")
args = parser.parse_args()

# Kit cells, by the LEF of each threshold flavour in use
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
kit_cells = set()
for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
    kit_cells.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
if not kit_cells:
    sys.exit("acc_tile: FAIL, no cell LEF found in %s" % lef_dir)

prefix = "\\" + args.instance + "."
counts = collections.Counter()
problems = []
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+)\s*\(", re.M)
for master, name in pattern.findall(open(args.netlist).read()):
    if not name.startswith(prefix):
        continue
    base = master.split("_ASAP7_75t_")[0]
    if master not in kit_cells:
        problems.append("%s is %s, not a standard cell of the kit" % (name[1:], master))
        kind = "other"
    elif base.startswith(("DHL", "DLL")):
        problems.append("%s is the latch %s" % (name[1:], master))
        kind = "latch"
    elif base.startswith(("DFF", "SDF")):
        kind = "flop"
    else:
        kind = "logic"
    counts[kind] += 1

for kind, count in sorted(counts.items()):
    print("acc_tile: %-6s %7d cells" % (kind, count))
if counts["flop"] == 0:
    problems.append("no flops found under %s" % args.instance)
for problem in problems[:20]:
    print("acc_tile: " + problem)
if problems:
    sys.exit("acc_tile: FAIL, %d problems under %s" % (len(problems), args.instance))
print("acc_tile: PASS, %d cells under %s, all kit flops and logic" % (sum(counts.values()), args.instance))
