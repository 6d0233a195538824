#!/usr/bin/env python3
"""Scan shift through every chain of a level's routed netlist, in Verilator.

Seen to fail on copies of the inputs: scan_out[3] and scan_out[4] swapped in the netlist, one clock gate's SE
moved to a functional net, and chain 12 one flop short in scan_chains.txt.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

REPO = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
REPEATERS = ("BUF", "INV", "CKINV", "HB")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/8_final.v")
parser.add_argument("--chains", default="build/layout/scan_chains.txt")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--count", type=int, default=16, help="chains that the level must have")
parser.add_argument("--bench", default="tests/scan/dnr_scan_tb.sv")
parser.add_argument("--top", default="dnr_scan_tb")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()
os.chdir(REPO)
os.makedirs(args.out, exist_ok=True)
failures = []


def fail(message):
    print("scan: " + message)
    failures.append(message)


# Chain table
chains = {}
with open(args.chains) as table:
    for line in table:
        words = line.split()
        if words and words[0] == "chain":
            index, clock, length, inverting = int(words[1]), words[2], int(words[3]), int(words[4])
            chains[index] = (clock, length, inverting)
if sorted(chains) != list(range(args.count)):
    sys.exit("scan: %s lists chains %s, not 0 to %d" % (args.chains, sorted(chains), args.count - 1))
with open(os.path.join(args.out, "chains.hex"), "w") as table:
    for index in range(args.count):
        clock, length, inverting = chains[index]
        table.write("%08x\n" % (length * 2 + inverting))

# Instances of the netlist
netlist = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
masters = set()
driver_of = {}
clock_gates = []
for match in instance_pattern.finditer(netlist):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    masters.add(master)
    if master.startswith(REPEATERS):
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
        if "Y" in pins and "A" in pins:
            driver_of[pins["Y"]] = (master, pins["A"])
    elif master.startswith("ICG"):
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
        clock_gates.append((name, pins.get("SE")))

# Clock gates open in shift
# Every test enable must come from scan_en through buffers and an even number of inverters.
for name, net in clock_gates:
    inversions = 0
    seen = set()
    while net is not None and net != "scan_en" and net in driver_of and net not in seen:
        seen.add(net)
        master, net = driver_of[net]
        inversions += master.startswith(("INV", "CKINV"))
    if net != "scan_en" or inversions % 2:
        fail("clock gate %s has SE from %s, not from scan_en" % (name, net))
if not failures:
    print("scan: %d clock gates, test enables traced to scan_en" % len(clock_gates))

# Cell models
# Combinational cells come from the platform's RVT models under the L and SL names. The
# sequential ones are written from the Liberty functions, because Verilator takes no sequential UDP.
platform_models = {}
for path in sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v"))):
    if "_SEQ_" in path:
        continue
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", open(path).read(), flags=re.M | re.S)
    for module in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        platform_models[module.group(1)] = module.group(0)


def liberty_cells(vt):
    path = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_%s_TT_nldm_*.lib" % vt))[0]
    text = open(path).read()
    return {cell.group(1): cell.group(0) for cell in re.finditer(r"cell\s*\((\w+)\)\s*\{.*?(?=\n\s*cell\s*\(|\Z)", text, re.S)}


def verilog_expression(expression):
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def pin_groups(cell):
    parts = re.split(r"\n\s*pin\s*\((\w+)\)\s*\{", cell)
    return dict(zip(parts[1::2], parts[2::2]))


def sequential_model(master, cell):
    pins = pin_groups(cell)
    direction = {pin: re.search(r"direction\s*:\s*(\w+)", text).group(1) for pin, text in pins.items()}
    inputs = [pin for pin in pins if direction[pin] == "input"]
    outputs = [pin for pin in pins if direction[pin] == "output"]
    if len(outputs) != 1:
        return None
    output = outputs[0]
    header = "module %s (%s);\n  input %s;\n  output %s;\n" % (master, ", ".join(outputs + inputs), ", ".join(inputs), output)
    if "clock_gating_integrated_cell : latch_posedge_precontrol" in cell:
        clock = [pin for pin in inputs if "clock_gate_clock_pin : true" in pins[pin]]
        enables = [pin for pin in inputs if re.search(r"clock_gate_(enable|test)_pin : true", pins[pin])]
        if len(clock) != 1 or len(enables) != 2:
            return None
        return header + (
            "  reg enable_latch;\n"
            "  always @(%s or %s) if (!%s) enable_latch = %s;\n"
            "  assign %s = %s & enable_latch;\nendmodule\n"
        ) % (clock[0], " or ".join(enables), clock[0], " | ".join(enables), output, clock[0])
    flop = re.search(r'ff\s*\((\w+),\s*(\w+)\)\s*\{\s*clocked_on\s*:\s*"(\w+)"\s*;\s*next_state\s*:\s*"([^"]+)"', cell)
    function = re.search(r'function\s*:\s*"(\w+)"', pins[output])
    if not flop or not function or function.group(1) != flop.group(1):
        return None
    state, _, clock, next_state = flop.groups()
    return header + (
        "  reg %s;\n  always @(posedge %s) %s <= %s;\n  assign %s = %s;\nendmodule\n"
    ) % (state, clock, state, verilog_expression(next_state), output, state)


sequential = {"L": liberty_cells("LVT"), "SL": liberty_cells("SLVT")}
models = []
for master in sorted(masters):
    base, _, flavor = master.rpartition("_ASAP7_75t_")
    if master.startswith(("fakeram", "fakeregfile")):
        continue
    if flavor not in ("L", "SL"):
        fail("no model for %s" % master)
    elif base.startswith(PHYSICAL_ONLY):
        models.append("module %s;\nendmodule\n" % master)
    elif master in sequential[flavor]:
        model = sequential_model(master, sequential[flavor][master])
        if model is None:
            fail("cannot read the Liberty function of %s" % master)
        else:
            models.append(model)
    elif base in platform_models:
        models.append(platform_models[base].replace(base + "_ASAP7_75t_R", master, 1))
    else:
        fail("no model for %s" % master)
with open(os.path.join(args.out, "cells.v"), "w") as output:
    output.write("`timescale 1ns/1ps\n" + "\n".join(models))

if failures:
    sys.exit("scan: FAIL, %d problems before simulation" % len(failures))

# Build and run
build_dir = os.path.join(args.out, "obj")
sources = [os.path.join(args.out, "cells.v"), "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v",
           args.netlist, args.bench]
command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1", "--top-module", args.top,
           "--Mdir", build_dir, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-SPECIFYIGN",
           "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1", "--timescale", "1ns/1ps"] + sources
with open(os.path.join(args.out, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit("scan: FAIL, Verilator build failed (see %s/build.log)" % args.out)
run = subprocess.run([os.path.join(build_dir, "V" + args.top), "+chains=" + os.path.join(args.out, "chains.hex"),
                      "+verilator+rand+reset+2", "+verilator+seed+7"], capture_output=True, text=True)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
print(run.stdout.strip())
if run.returncode != 0 or "SCAN PASS" not in run.stdout:
    sys.exit("scan: FAIL (see %s/run.log)" % args.out)
