#!/usr/bin/env python3
"""Copies a routed DEF without the wires of its signal nets, for checks written for placed DEFs.

Special nets (the supply straps) keep their wiring. In NETS, each net keeps its name, pins and
properties, and everything from '+ ROUTED' or '+ FIXED' wiring to the end of the statement goes.
"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: def_placement.py ROUTED.def OUT.def")

wiring = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
section = None
dropping = False
nets = 0
with open(sys.argv[1]) as routed, open(sys.argv[2], "w") as placed:
    for line in routed:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "nets"
        elif words[:2] == ["END", "NETS"]:
            section = None
        if section != "nets" or words[:1] == ["NETS"]:
            placed.write(line)
            continue
        if dropping:
            if line.rstrip().endswith(";"):
                placed.write("      ;\n")
                dropping = False
            continue
        found = wiring.search(line)
        if found:
            placed.write(line[:found.start()].rstrip() + "\n")
            if line.rstrip().endswith(";"):
                placed.write("      ;\n")
            else:
                dropping = True
            nets += 1
            continue
        placed.write(line)
if section == "nets" or dropping:
    sys.exit(f"def_placement: {sys.argv[1]} ends inside NETS")
print(f"def_placement: wiring of {nets} nets left out")
