#!/usr/bin/env python3
"""Writes the released cells that the ECO removed into the frozen table of a sign-off file.

The cells come from the ECO stage's change report (lines 'removed NAME'). The list in the file
lies between two marker lines and is replaced whole, so a rerun after a change of the ECO gives
the new list. With --check the file is only compared, and the script fails on a difference.
"""

import argparse
import sys

BEGIN = "# Released cells that the ECO removed, written by eco/frozen_except.py from the ECO's change report"
END = "# End of the removed cells"

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

names = []
with open(args.changes) as changes:
    for line in changes:
        words = line.split()
        if words and words[0] == "removed":
            if len(words) != 2:
                sys.exit(f"frozen_except: unreadable line in {args.changes}: {line.rstrip()}")
            names.append(words[1])
if not names:
    sys.exit(f"frozen_except: {args.changes} lists no removed cell")

lines = [BEGIN, "except = ["]
row = []
for name in sorted(names):
    row.append('"' + name.replace("\\", "\\\\") + '"')
    if len(", ".join(row)) > 84:
        lines.append("    " + ", ".join(row) + ",")
        row = []
if row:
    lines.append("    " + ", ".join(row) + ",")
lines += ["]", END]
block = "\n".join(lines)

with open(args.config) as config:
    text = config.read()
start = text.find(BEGIN)
end = text.find(END)
if start < 0 or end < start:
    sys.exit(f"frozen_except: {args.config} has no marker lines")
new_text = text[:start] + block + text[end + len(END):]

if args.check:
    if new_text != text:
        sys.exit(f"frozen_except: the removed cells in {args.config} differ from {args.changes}")
    print(f"frozen_except: {len(names)} removed cells, as listed")
else:
    with open(args.config, "w") as config:
        config.write(new_text)
    print(f"frozen_except: {len(names)} removed cells written to {args.config}")
