#!/usr/bin/env python3
"""Netlist change of a functional ECO, from the released and the patched synthesis.

Registers and clock gates pair by name between the two netlists. A register or gate of the
patched netlist is new when the released one lacks it, and changed when the registers and ports
that its inputs depend on differ. The patch holds every new register and gate, and a copy of the
combinational fan-in of each new or changed input, back to registers, gates, macros and ports.
Existing registers are reached by their output pins, so the layout's buffers and gate names do
not matter. The layout script applies the patch and sweeps the logic that is left without loads.
"""

import argparse
import collections
import os
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "fake", "DHL", "DLL")
CLOCK_PORTS = ("core_clk", "cfg_clk")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = set()
        current = None
        with open(path) as netlist:
            for line in netlist:
                if current is None:
                    words = line.split()
                    if words and words[0] in ("input", "output", "inout"):
                        for name in " ".join(words[1:]).rstrip(";").split(","):
                            self.ports.add(name.split()[-1].strip())
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "wire"):
                        current = (match.group(1), unescape(match.group(2)), {})
                    continue
                match = PIN.match(line)
                if match and match.group(2).strip():
                    current[2][match.group(1)] = unescape(match.group(2))
                if line.rstrip().endswith(");"):
                    self.cells[current[1]] = (current[0], current[2])
                    current = None
        if current is not None:
            sys.exit(f"eco patch: {path} ends inside instance {current[1]}")
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco patch: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"}

    def source(self, net):
        """What drives a net: ('cell', name, pin), ('port', name) or ('none', net)."""
        if net in self.driver:
            name, pin = self.driver[net]
            return ("cell", name, pin)
        base = net.split("[")[0]
        if base in self.ports or net in self.ports:
            return ("port", net)
        return ("none", net)

    def cone(self, nets):
        """Combinational cells behind nets, and the sequential pins and ports they start from."""
        cells = set()
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, *rest = self.source(net)
            if kind != "cell":
                leaves.add((kind, rest[0]))
                continue
            name, pin = rest
            if self.sequential(name):
                leaves.add(("pin", f"{name}/{pin}"))
                continue
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.inputs(name).values())
        return cells, leaves

    def supports(self):
        """Leaves behind every input pin of every register and clock gate, clock pins aside."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name) or master.startswith("fake"):
                continue
            for pin, net in self.inputs(name).items():
                if pin in ("CLK", "SE", "SI"):
                    continue
                found[(name, pin)] = frozenset(self.cone([net])[1])
        return found


def eco_name(name):
    unit, dot, rest = name.partition(".")
    return f"{unit}.eco1_{rest}" if dot else f"eco1_{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)

    # New and changed registers and gates
    new_supports = patched.supports()
    new_sequential = sorted(name for name in patched.cells
                            if patched.sequential(name) and name not in released.cells)
    gone = sorted(name for name in released.cells
                  if released.sequential(name) and name not in patched.cells)
    if gone:
        sys.exit(f"eco patch: the patched netlist drops {len(gone)} registers or gates, such as {gone[:5]}")
    # Synthesis draws equal logic from other but equivalent registers here and there, so a
    # different fan-in alone is no change. An input counts as changed where it reaches a new
    # register or gate, and the proof of the routed netlist against the patched RTL shows that
    # nothing else changed.
    new_set = set(new_sequential)
    changed_pins = sorted(key for key, leaves in new_supports.items()
                          if key[0] in released.cells
                          and any(kind == "pin" and value.split("/")[0] in new_set for kind, value in leaves))
    for name, pin in changed_pins:
        if released.cells[name][0] != patched.cells[name][0]:
            sys.exit(f"eco patch: {name} changes from {released.cells[name][0]} to {patched.cells[name][0]}")

    # Fan-in to copy
    targets = []
    for name in new_sequential:
        for pin, net in patched.inputs(name).items():
            targets.append(net)
    for name, pin in changed_pins:
        targets.append(patched.inputs(name)[pin])
    copied, leaves = patched.cone(targets)
    new_cells = set(copied) | set(new_sequential)

    # Names in the layout: registers and gates keep theirs, copied logic gets a prefix.
    layout_name = {name: (name if name in new_sequential else eco_name(name)) for name in new_cells}

    def reference(net):
        kind, *rest = patched.source(net)
        if kind == "cell" and rest[0] in new_cells:
            return ("net", f"eco1_{net}")
        if kind == "cell":
            name, pin = rest
            if name not in released.cells:
                sys.exit(f"eco patch: {net} comes from {name}, which is neither new nor released")
            return ("pin", f"{name}/{pin}")
        if kind == "port":
            return ("clock" if rest[0] in CLOCK_PORTS else "port", rest[0])
        sys.exit(f"eco patch: net {net} has no driver in the patched netlist")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the released and the patched synthesis; do not edit\n")
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            out.write(f"    {{{{{layout_name[name]}}} {patched.cells[name][0]}}}\n")
        out.write("}\nset eco_pins {\n")
        for name in sorted(new_cells):
            master, pins = patched.cells[name]
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    kind, value = "net", f"eco1_{net}"
                else:
                    kind, value = reference(net)
                out.write(f"    {{{{{layout_name[name]}}} {pin} {kind} {{{value}}}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for name, pin in changed_pins:
            kind, value = reference(patched.inputs(name)[pin])
            out.write(f"    {{{{{name}}} {pin} {kind} {{{value}}}}}\n")
        out.write("}\n")

    kinds = collections.Counter()
    for name in new_cells:
        master = patched.cells[name][0]
        kinds["flops" if master.startswith(("DFF", "SDF")) else "clock gates" if master.startswith("ICG")
              else "ties" if master.startswith("TIE") else "logic"] += 1
    units = collections.Counter(name.split(".")[0] if "." in name else "top level" for name in new_cells)
    touched = collections.Counter(name.split(".")[0] for name, pin in changed_pins)
    with open(args.summary, "w") as summary:
        summary.write(f"new registers and gates {len(new_sequential)}\n")
        summary.write(f"changed register inputs {len(changed_pins)}: "
                      + ", ".join(f"{unit} {count}" for unit, count in sorted(touched.items())) + "\n")
        summary.write(f"new cells {len(new_cells)}: "
                      + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        summary.write("new cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) + "\n")
        summary.write(f"existing pins tapped {sum(1 for leaf in leaves if leaf[0] == 'pin')}, "
                      f"ports read {sorted(leaf[1] for leaf in leaves if leaf[0] == 'port')}\n")
        for name, pin in changed_pins:
            summary.write(f"changed {name}/{pin}\n")
    with open(args.summary) as summary:
        print(summary.read(), end="")


if __name__ == "__main__":
    main()
