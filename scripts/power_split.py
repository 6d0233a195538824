#!/usr/bin/env python3
"""Standard-cell and macro power of a sign-off power run, split by kind of cell."""

import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, holding report.json and power/instances.tsv")
parser.add_argument("--limits", default="signoff/dnr.limits.toml")
parser.add_argument("--tolerance-mw", type=float, default=0.05)
args = parser.parse_args()


def fail(message):
    sys.exit("power_split: FAIL, " + message)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# Macro estimates and the run's own figures
run = pathlib.Path(args.run)
try:
    estimates = tomllib.loads(read(pathlib.Path(args.limits)))["power"]["macro_mw"]
except (tomllib.TOMLDecodeError, KeyError) as error:
    fail("no power.macro_mw in %s (%s)" % (args.limits, error))

try:
    power = json.loads(read(run / "report.json"))["checks"]["power"]
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    run_text = next(item["text"] for item in power["items"] if item["name"] == "total")
    for name in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                 "combinational_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise KeyError(name)
except (json.JSONDecodeError, KeyError, StopIteration, TypeError) as error:
    fail("%s has no complete power check (%s)" % (run / "report.json", error))

# Per-instance power
kinds = ["flops", "logic", "clock tree buffers", "repair buffers", "clock gates", "hold buffers",
         "fill, decap and taps"]
cells = {kind: [0, 0.0, 0.0] for kind in kinds}
macros = {name: [0, 0.0, 0.0] for name in estimates}
flop = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")

table = run / "power" / "instances.tsv"
lines = read(table).splitlines()
header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if not lines or lines[0] != header:
    fail("%s does not start with the header %r" % (table, header))
if len(lines) == 1:
    fail("%s lists no instance" % table)

for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError("%d fields" % len(fields))
        instance, cell = fields[:2]
        internal, switching, leakage, total = (float(field) for field in fields[2:])
        if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
            raise ValueError("a negative or non-finite power")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            raise ValueError("parts that do not add up to the total")
    except ValueError as error:
        fail("%s line %d not parsed (%s): %r" % (table, number, error, line[:120]))

    dynamic = internal + switching
    if cell in macros:
        entry = macros[cell]
    elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        entry = cells["fill, decap and taps"]
    elif cell.startswith("ICG"):
        entry = cells["clock gates"]
    elif flop.match(cell):
        entry = cells["flops"]
    elif instance.startswith("clkbuf"):
        entry = cells["clock tree buffers"]
    elif instance.startswith("rebuffer"):
        entry = cells["repair buffers"]
    elif instance.startswith("hold"):
        entry = cells["hold buffers"]
    else:
        entry = cells["logic"]
    entry[0] += 1
    entry[1] += dynamic * 1e3
    entry[2] += leakage * 1e3

missing = [name for name, entry in macros.items() if entry[0] == 0]
if missing:
    fail("the limits give estimates for %s, which the run does not place" % ", ".join(missing))

# Totals
cell_dynamic = sum(entry[1] for entry in cells.values())
cell_leakage = sum(entry[2] for entry in cells.values())
liberty = sum(entry[1] + entry[2] for entry in macros.values())
estimated = sum(entry[0] * estimates[name] for name, entry in macros.items())
block = cell_dynamic + cell_leakage + liberty + estimated

# Each sum must land on the sign-off command's own figure, or a kind of cell is misfiled.
group = lambda *names: sum(cells[name][1] + cells[name][2] for name in names)
checks = [
    ("power_mw", block),
    ("macro_power_mw", liberty + estimated),
    ("sequential_power_mw", group("flops")),
    ("clock_power_mw", group("clock tree buffers", "clock gates")),
    ("combinational_power_mw", group("logic", "repair buffers", "hold buffers", "fill, decap and taps")),
    ("leakage_power_mw", cell_leakage + sum(entry[2] for entry in macros.values())),
]
wrong = ["%s %.3f mW against %.3f in report.json" % (name, ours, figures[name])
         for name, ours in checks if abs(ours - figures[name]) > args.tolerance_mw]

# Report
print("power_split: %s (%s)" % (run, run_text))
print("%-42s %8s %12s %12s %10s" % ("part", "count", "dynamic mW", "leakage mW", "total mW"))
for kind in kinds:
    count, dynamic, leakage = cells[kind]
    print("%-42s %8d %12.2f %12.2f %10.2f" % (kind, count, dynamic, leakage, dynamic + leakage))
print("%-42s %8d %12.2f %12.2f %10.2f" % ("standard cells", sum(entry[0] for entry in cells.values()),
                                           cell_dynamic, cell_leakage, cell_dynamic + cell_leakage))
for name, (count, dynamic, leakage) in macros.items():
    print("%-42s %8d %12.2f %12.2f %10.2f" % (name + ", Liberty", count, dynamic, leakage, dynamic + leakage))
for name, (count, dynamic, leakage) in macros.items():
    print("%-42s %8d %12s %12s %10.2f" % ("%s, estimate %.2f mW each" % (name, estimates[name]), count, "", "",
                                          count * estimates[name]))
print("%-42s %8s %12s %12s %10.2f" % ("macros", "", "", "", liberty + estimated))
print("%-42s %8s %12s %12s %10.2f" % ("block", "", "", "", block))

if wrong:
    fail("; ".join(wrong))
print("power_split: PASS, every sum within %.2f mW of the run's figures" % args.tolerance_mw)
