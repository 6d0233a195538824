#!/usr/bin/env python3
"""Placeholder LEF and Liberty of dnr_lane for top-level trials, until the lane's own views exist."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="port list of dnr_lane, as JSON in Yosys's layout")
parser.add_argument("--lef", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--width", type=float, default=184.032)
parser.add_argument("--height", type=float, default=37.80)
parser.add_argument("--period", type=float, default=709.2, help="core_clk period in ps")
parser.add_argument("--outside", type=float, default=0.6,
                    help="share of the period that the lane's port budgets leave to the top")
parser.add_argument("--mesh-pitch", type=float, default=6.0)
parser.add_argument("--mesh-width", type=float, default=2.0)
parser.add_argument("--mesh-offset", type=float, default=0.5)
args = parser.parse_args()

module = "dnr_lane"
ports = json.load(open(args.ports))["modules"][module]["ports"]

# Pins by edge
# Outputs of weighted rows leave east towards the lane combine. Everything else, the counts and
# scan included, enters or leaves on the west edge, facing the fetch and the statistics unit.
west_order = ["clk", "rst_n", "in_valid", "in_first", "in_threshold", "in_row",
              "count_done", "count", "scan_en", "scan_in", "scan_out"]
east_order = ["out_valid", "out_first", "out_weight", "out_wx"]


def bits(name):
    width = len(ports[name]["bits"])
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def ordered(order, edge_names):
    names = [name for name in order if name in edge_names]
    names += sorted(name for name in edge_names if name not in order)
    return [bit for name in names for bit in bits(name)]


east_names = {name for name in ports if name.startswith("out_")}
west_names = set(ports) - east_names
edges = {"west": ordered(west_order, west_names), "east": ordered(east_order, east_names)}

# Pin shapes on M4, each on an M4 track (pitch 48 nm, offset 12 nm)
pin_layer = "M4"
track_pitch = 0.048
track_offset = 0.012
pin_width = 0.024
pin_depth = 0.384
grid = 0.001


def snap(value):
    return round(round(value / grid) * grid, 3)


def track(y):
    return snap(track_offset + round((y - track_offset) / track_pitch) * track_pitch)


# Pins keep 2 um clear of the corners.
def pin_rows(names, edge):
    low = 2.0
    high = args.height - 2.0
    step = (high - low) / len(names)
    if step < 2 * track_pitch:
        raise SystemExit(f"{edge} edge has no room for {len(names)} pins on {pin_layer}")
    rows = []
    for index, name in enumerate(names):
        rows.append((name, track(high - (index + 0.5) * step)))
    return rows


direction = {name: ports[name]["direction"] for name in ports}

lef = []
lef.append("VERSION 5.8 ;")
lef.append('BUSBITCHARS "[]" ;')
lef.append('DIVIDERCHAR "/" ;')
lef.append("")
lef.append(f"MACRO {module}")
lef.append("  CLASS BLOCK ;")
lef.append("  ORIGIN 0 0 ;")
lef.append(f"  SIZE {args.width:.3f} BY {args.height:.3f} ;")
lef.append("  SYMMETRY X Y ;")
for edge, names in edges.items():
    for name, y in pin_rows(names, edge):
        base = name.split("[")[0]
        use = "CLOCK" if base == "clk" else "SIGNAL"
        if edge == "west":
            x0, x1 = 0.0, pin_depth
        else:
            x0, x1 = args.width - pin_depth, args.width
        lef.append(f"  PIN {name}")
        lef.append(f"    DIRECTION {direction[base].upper()} ;")
        lef.append(f"    USE {use} ;")
        lef.append("    PORT")
        lef.append(f"      LAYER {pin_layer} ;")
        lef.append(f"        RECT {x0:.3f} {y - pin_width / 2:.3f} {x1:.3f} {y + pin_width / 2:.3f} ;")
        lef.append("    END")
        lef.append(f"  END {name}")

# Supply pins
# M8 straps across the whole width at the top's mesh pitch and offset, the other rail half a
# pitch away, so that the top's M9 mesh lands on them.
straps = {"VDD": [], "VSS": []}
y = args.mesh_offset
while y + args.mesh_width <= args.height:
    straps["VDD"].append(y)
    if y + args.mesh_pitch / 2 + args.mesh_width <= args.height:
        straps["VSS"].append(y + args.mesh_pitch / 2)
    y += args.mesh_pitch
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef.append(f"  PIN {net}")
    lef.append("    DIRECTION INOUT ;")
    lef.append(f"    USE {use} ;")
    lef.append("    PORT")
    lef.append("      LAYER M8 ;")
    for low in straps[net]:
        lef.append(f"        RECT 0.000 {low:.3f} {args.width:.3f} {low + args.mesh_width:.3f} ;")
    lef.append("    END")
    lef.append(f"  END {net}")

# The lane routes its signals up to M7, so the top gets no track below M8 over it.
lef.append("  OBS")
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"):
    lef.append(f"    LAYER {layer} ;")
    lef.append(f"      RECT 0.000 0.000 {args.width:.3f} {args.height:.3f} ;")
lef.append("  END")
lef.append(f"END {module}")
lef.append("")
lef.append("END LIBRARY")

with open(args.lef, "w") as out:
    out.write("# Placeholder abstract of dnr_lane written by scripts/lane_placeholder.py, not the lane's layout\n")
    out.write("\n".join(lef) + "\n")

# Timing
# Every lane input meets a flop and every output leaves one, and the lane's port budgets leave
# the given share of the period to the top. The placeholder takes exactly that share: outputs
# are valid and inputs are needed at the rest of the period from the clock pin.
inside = args.period * (1.0 - args.outside)
lib = []
lib.append(f"library ({module}_placeholder) {{")
lib.append('  comment : "Placeholder timing of dnr_lane from its port budgets, written by scripts/lane_placeholder.py" ;')
lib.append("  delay_model : table_lookup ;")
lib.append('  time_unit : "1ps" ;')
lib.append('  voltage_unit : "1V" ;')
lib.append('  current_unit : "1mA" ;')
lib.append('  pulling_resistance_unit : "1kohm" ;')
lib.append('  leakage_power_unit : "1nW" ;')
lib.append("  capacitive_load_unit (1, ff) ;")
lib.append("  nom_process : 1.0 ;")
lib.append("  nom_voltage : 0.63 ;")
lib.append("  nom_temperature : 100.0 ;")
lib.append("  slew_lower_threshold_pct_rise : 10 ;")
lib.append("  slew_upper_threshold_pct_rise : 90 ;")
lib.append("  slew_lower_threshold_pct_fall : 10 ;")
lib.append("  slew_upper_threshold_pct_fall : 90 ;")
lib.append("  input_threshold_pct_rise : 50 ;")
lib.append("  input_threshold_pct_fall : 50 ;")
lib.append("  output_threshold_pct_rise : 50 ;")
lib.append("  output_threshold_pct_fall : 50 ;")
lib.append("  default_max_transition : 320 ;")
lib.append(f"  cell ({module}) {{")
lib.append(f"    area : {args.width * args.height:.3f} ;")
lib.append("    dont_use : true ;")
lib.append("    dont_touch : true ;")
lib.append("    interface_timing : true ;")
lib.append('    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }')
lib.append('    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }')


def scalar(group, value):
    return f'{group} (scalar) {{ values ("{value:.1f}") ; }}'


for name, port in ports.items():
    width = len(port["bits"])
    names = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
    for pin in names:
        lib.append(f"    pin ({pin}) {{")
        lib.append(f"      direction : {port['direction']} ;")
        lib.append('      related_power_pin : "VDD" ;')
        lib.append('      related_ground_pin : "VSS" ;')
        if name == "clk":
            lib.append("      clock : true ;")
            lib.append("      capacitance : 2.0 ;")
        elif port["direction"] == "input":
            lib.append("      capacitance : 0.6 ;")
            for kind, value in (("setup_rising", inside), ("hold_rising", 0.0)):
                lib.append("      timing () {")
                lib.append('        related_pin : "clk" ;')
                lib.append(f"        timing_type : {kind} ;")
                lib.append(f"        {scalar('rise_constraint', value)}")
                lib.append(f"        {scalar('fall_constraint', value)}")
                lib.append("      }")
        else:
            lib.append("      max_capacitance : 40.0 ;")
            lib.append("      timing () {")
            lib.append('        related_pin : "clk" ;')
            lib.append("        timing_type : rising_edge ;")
            lib.append(f"        {scalar('cell_rise', inside)}")
            lib.append(f"        {scalar('cell_fall', inside)}")
            lib.append(f"        {scalar('rise_transition', 20.0)}")
            lib.append(f"        {scalar('fall_transition', 20.0)}")
            lib.append("      }")
        lib.append("    }")
lib.append("  }")
lib.append("}")

with open(args.lib, "w") as out:
    out.write("\n".join(lib) + "\n")

print(f"lane placeholder: {args.width:.3f} x {args.height:.3f} um, {len(edges['west'])} pins west, "
      f"{len(edges['east'])} east, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M8, "
      f"pins needed and valid {inside:.1f} ps from the clock pin")
