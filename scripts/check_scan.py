#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist, or of both levels together, in the simulator.

Seen to fail on copies of the inputs: scan_out[3] and scan_out[4] swapped in the netlist, one clock gate's SE
moved to a functional net, and chain 12 one flop short in scan_chains.txt. Across both levels of dnr3, on the
lane's scan_out[1] and scan_out[2] swapped, and on its chain 3 one flop short in the lane's table.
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
parser.add_argument("--netlist", action="append", help="routed netlist, blocks first; given once for each level")
parser.add_argument("--chains", default="build/layout/scan_chains.txt")
parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=TABLE",
                    help="chain table of a block whose segments the top's chains name")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--count", type=int, default=16, help="chains that the level must have")
parser.add_argument("--bench", default="tests/scan/dnr_scan_tb.sv")
parser.add_argument("--top", default="dnr_scan_tb")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--simulator", default="tools/scan_sim.sh", help="simulator command, from tools/")
parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
args = parser.parse_args()
args.netlist = args.netlist or ["build/layout/8_final.v"]
os.chdir(REPO)
os.makedirs(args.out, exist_ok=True)
failures = []


def fail(message):
    print("scan: " + message)
    failures.append(message)


# Chain tables
def read_chains(path):
    chains = {}
    current = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                current = {"clock": words[2], "length": int(words[3]), "inverting": int(words[4]),
                           "flops": [], "segments": []}
                chains[int(words[1])] = current
            elif words[0] == "segment" and len(words) == 5 and current is not None:
                current["segments"].append((words[1].replace("\\", ""), int(words[2]), int(words[3]), int(words[4])))
            elif len(words) == 1 and current is not None:
                current["flops"].append(words[0].replace("\\", ""))
            else:
                sys.exit("scan: FAIL, %s line %d cannot be read: %s" % (path, number, line.strip()))
    return chains


chains = read_chains(args.chains)
if sorted(chains) != list(range(args.count)):
    sys.exit("scan: %s lists chains %s, not 0 to %d" % (args.chains, sorted(chains), args.count - 1))
block_chains = {}
for entry in args.block_chains:
    module, _, path = entry.partition("=")
    block_chains[module] = read_chains(path)

# Each chain's length and polarity from its flops and segments. Every flop inverts, since SDFH has only QN.
for module, table in block_chains.items():
    for index, chain in sorted(table.items()):
        if chain["segments"] or len(chain["flops"]) != chain["length"] or chain["inverting"] != chain["length"] % 2:
            fail("%s chain %d lists %d flops, but its header gives length %d inverting %d"
                 % (module, index, len(chain["flops"]), chain["length"], chain["inverting"]))
for index, chain in sorted(chains.items()):
    length = len(chain["flops"])
    inverting = length % 2
    for instance, segment, segment_length, segment_inverting in chain["segments"]:
        length += segment_length
        inverting ^= segment_inverting
    if (length, inverting) != (chain["length"], chain["inverting"]):
        fail("chain %d adds up to length %d inverting %d, but its header gives %d %d"
             % (index, length, inverting, chain["length"], chain["inverting"]))

# Chains of one clock stay within one flop of each other.
by_clock = {}
for index, chain in sorted(chains.items()):
    by_clock.setdefault(chain["clock"], []).append(chain["length"])
for clock, lengths in sorted(by_clock.items()):
    print("scan: %s %d chains of %d to %d flops" % (clock, len(lengths), min(lengths), max(lengths)))
    if max(lengths) - min(lengths) > 1:
        fail("%s chains differ by %d flops" % (clock, max(lengths) - min(lengths)))

with open(os.path.join(args.out, "chains.hex"), "w") as table:
    for index in range(args.count):
        table.write("%08x\n" % (chains[index]["length"] * 2 + chains[index]["inverting"]))

# Instances of the netlist
netlist = "\n".join(open(path).read() for path in args.netlist)
defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
masters = set()
driver_of = {}
clock_gates = []
scan_flops = {}
block_instances = {}
module = None
for match in instance_pattern.finditer(netlist):
    master, name, body = match.groups()
    if master == "module":
        module = name
        continue
    if master in ("input", "output", "wire", "assign"):
        continue
    if master in defined:
        block_instances.setdefault(module, []).append((master, name.replace("\\", "").strip()))
        continue
    masters.add(master)
    if master.startswith("SDF"):
        scan_flops.setdefault(module, set()).add(name.replace("\\", "").strip())
    if master.startswith(REPEATERS):
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
        if "Y" in pins and "A" in pins:
            driver_of[module, pins["Y"]] = (master, pins["A"])
    elif master.startswith("ICG"):
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
        clock_gates.append((module, name, pins.get("SE")))

# Every scan flop of each level on exactly one chain, and every block segment used once
def compare_flops(level, table, flops):
    listed = [flop for chain in table.values() for flop in chain["flops"]]
    twice = len(listed) - len(set(listed))
    missing = flops - set(listed)
    unknown = set(listed) - flops
    if twice or missing or unknown:
        fail("%s: %d flops listed twice, %d scan flops on no chain (%s), %d listed flops not in the netlist (%s)"
             % (level, twice, len(missing), " ".join(sorted(missing)[:3]), len(unknown), " ".join(sorted(unknown)[:3])))
    else:
        print("scan: %s has %d scan flops, each on one chain" % (level, len(flops)))


top_modules = [name for name in scan_flops if name not in block_chains]
if len(top_modules) != 1:
    fail("cannot tell the top module among %s" % sorted(scan_flops))
else:
    top = top_modules[0]
    compare_flops(top, chains, scan_flops[top])
    used = {}
    for index, chain in chains.items():
        for instance, segment, segment_length, segment_inverting in chain["segments"]:
            used.setdefault(instance, []).append(segment)
    for master, instance in block_instances.get(top, []):
        if master not in block_chains:
            fail("no chain table given for block %s" % master)
            continue
        table = block_chains[master]
        if sorted(used.pop(instance, [])) != sorted(table):
            fail("%s segments on the top's chains are not exactly its chains %s" % (instance, sorted(table)))
    for instance in used:
        fail("segments of %s, which is no block instance" % instance)
    for index, chain in chains.items():
        for instance, segment, segment_length, segment_inverting in chain["segments"]:
            master = dict((name, kind) for kind, name in block_instances.get(top, [])).get(instance)
            block = block_chains.get(master, {}).get(segment)
            if block and (block["length"], block["inverting"]) != (segment_length, segment_inverting):
                fail("chain %d gives %s segment %d as %d %d, its block table as %d %d" % (
                    index, instance, segment, segment_length, segment_inverting, block["length"], block["inverting"]))
for module, table in block_chains.items():
    compare_flops(module, table, scan_flops.get(module, set()))

# Clock gates open in shift
# Every test enable must come from scan_en through buffers and an even number of inverters.
for module, name, net in clock_gates:
    inversions = 0
    seen = set()
    while net is not None and net != "scan_en" and (module, net) in driver_of and net not in seen:
        seen.add(net)
        master, net = driver_of[module, net]
        inversions += master.startswith(("INV", "CKINV"))
    if net != "scan_en" or inversions % 2:
        fail("clock gate %s has SE from %s, not from scan_en" % (name, net))
if not failures:
    print("scan: %d clock gates, test enables traced to scan_en" % len(clock_gates))

# Cell models
# Combinational cells come from the platform's RVT models under the L and SL names. The
# sequential ones are written from the Liberty functions, so that the cells need no sequential UDP.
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

# Simulation
# The simulator's own command stands in tools/, and takes the output folder, the bench's top, a
# thread count, the sources and the plusargs.
sources = [os.path.join(args.out, "cells.v"), "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v",
           *args.netlist, args.bench]
command = args.simulator.split() + [os.path.join(args.out, "sim"), args.top, str(args.jobs)] + sources \
    + ["+chains=" + os.path.join(args.out, "chains.hex")]
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    sys.exit("scan: FAIL, no result from the simulator in %d s" % args.timeout)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
print("\n".join(line for line in run.stdout.splitlines() if line.startswith(("chain", "SCAN"))))
if run.returncode != 0 or "SCAN PASS" not in run.stdout:
    sys.exit("scan: FAIL (see %s/run.log)" % args.out)
print("scan: PASS, %d chains shifted" % args.count)
