#!/usr/bin/env python3
"""Static drop of each level against its share of the 3% limit, from sign-off's voltage tables or the flow's estimate.

Seen to fail on a copy of the lane's VDD table with one pin at 620 mV, on an unreadable line and on tables older
than the layout.
"""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, metavar="NAME=PERCENT",
                    help="level and its share of the drop, such as dnr_lane=1.0")
parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off's runs, one folder a level")
parser.add_argument("--build", default="build", help="build folder, whose LEVEL/layout/ir_estimate holds the flow's estimate")
parser.add_argument("--blocks", default="", help="regular expression for the names of the hardened blocks at the top")
parser.add_argument("--supply", type=float, default=0.63, help="supply at SS, in volts")
parser.add_argument("--power-net", default="VDD")
args = parser.parse_args()
failures = []


def fail(message):
    print("ir: " + message)
    failures.append(message)


def voltage_tables(level):
    """Sign-off's tables where that run exists, else the flow's estimate."""
    found = sorted(glob.glob(os.path.join(args.signoff, level, "ir", "*.voltage.csv")))
    if found:
        return "sign-off", found
    found = sorted(glob.glob(os.path.join(args.build, level, "layout", "ir_estimate", "*.voltage.csv")))
    if found:
        return "flow estimate", found
    return None, []


def same_layout(report, layout):
    """True where the sign-off report's inputs hold the layout file's present hash."""
    try:
        inputs = json.load(open(report)).get("inputs", {})
    except (OSError, ValueError):
        return False
    recorded = [digest for name, digest in inputs.items() if os.path.normpath(name) == os.path.normpath(layout)]
    if not recorded:
        return False
    with open(layout, "rb") as handle:
        return recorded[0] == hashlib.sha256(handle.read()).hexdigest()


def read_drops(path, net):
    """Worst drop in volts over all pins and over the block pins."""
    worst = (0.0, None)
    worst_block = (0.0, None)
    pins = 0
    with open(path) as table:
        rows = csv.reader(table)
        header = [name.strip() for name in next(rows, [])]
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise ValueError("unexpected header %s" % header)
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[-1])
            except (ValueError, IndexError):
                raise ValueError("line %d cannot be read: %s" % (number, ",".join(row)))
            drop = args.supply - volts if net == args.power_net else volts
            pins += 1
            if drop > worst[0]:
                worst = (drop, row[0])
            if args.blocks and re.fullmatch(args.blocks, row[0].replace("\\", "")) and drop > worst_block[0]:
                worst_block = (drop, row[0])
    if pins == 0:
        raise ValueError("no pin voltages")
    return worst, worst_block, pins


for entry in args.level:
    level, _, share = entry.partition("=")
    share = float(share)
    source, tables = voltage_tables(level)
    if not tables:
        fail("%s: FAIL, no voltage table from sign-off (%s/%s/ir) or the flow's estimate"
             % (level, args.signoff, level))
        continue
    # A table older than the level's final layout belongs to an earlier layout, unless the
    # sign-off run records the hash of exactly that layout (a rebuild at another thread count
    # rewrites the same file later).
    layout = os.path.join(args.build, level, "layout", "8_final.def")
    stale = [path for path in tables if os.path.exists(layout) and os.path.getmtime(path) < os.path.getmtime(layout)]
    if stale and source == "sign-off" and same_layout(os.path.join(args.signoff, level, "report.json"), layout):
        print("ir: %s: the sign-off tables are older than %s, whose hash the run recorded" % (level, layout))
        stale = []
    if stale:
        fail("%s: FAIL, the %s in %s is older than %s" % (level, source, os.path.dirname(stale[0]), layout))
        continue
    nets = [os.path.basename(path).split(".")[0] for path in tables]
    if args.power_net not in nets:
        fail("%s: FAIL, the %s has no table for %s" % (level, source, args.power_net))
    for path, net in zip(tables, nets):
        try:
            (drop, where), (block_drop, block_where), pins = read_drops(path, net)
        except (OSError, ValueError, StopIteration) as error:
            fail("%s: FAIL, %s: %s" % (level, path, error))
            continue
        percent = 100.0 * drop / args.supply
        line = "%s %s: %.2f mV, %.2f%% at %s over %d pins, share %.1f%% (%s)" % (
            level, net, drop * 1e3, percent, where, pins, share, source)
        if block_where:
            line += ", %.2f%% at the blocks' pins (%s)" % (100.0 * block_drop / args.supply, block_where)
        if percent > share:
            fail(line + " FAIL")
        else:
            print("ir: " + line)

if failures:
    sys.exit("ir: FAIL, %d problems" % len(failures))
print("ir: PASS, every level within its share")
