#!/usr/bin/env python3
"""Placement picture of the finished block with its standard cells coloured by unit."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/layout/8_final.def")
parser.add_argument("--level", default="dnr3", choices=["dnr3", "dnr_lane"])
parser.add_argument("--png", default="build/layout/dnr_units.png")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--added", help="change report of an ECO: its added cells are drawn by kind over the rest in grey")
parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the DEF, such as a lane")
args = parser.parse_args()

# Units
# Instances are matched by the first name in this list that starts their flat name. The lanes
# are found in the DEF, so every lane count draws without a change here.
units = [
    ("u_line_buffer.", "line buffer control", (31, 119, 180)),
    ("u_qp_buffer.", "QP buffer", (158, 218, 229)),
    ("u_window_fetch.", "window fetch", (44, 160, 44)),
    ("g_lane[", "lane", None),
    ("u_lane_combine.", "lane combine", (148, 103, 189)),
    ("u_acc_tile.", "accumulation tile", (188, 189, 34)),
    ("u_carry_store.", "carried-row store control", (140, 86, 75)),
    ("u_normalizer.", "normalizer", (227, 119, 194)),
    ("u_regs.", "registers", (25, 25, 112)),
    ("u_stripe_stats.", "stripe statistics", (0, 200, 200)),
]
# Units that a release before it lacks
optional_units = ("u_stripe_stats.",)
# The lane drawn alone, by the engines that a window passes in turn
if args.level == "dnr_lane":
    units = [
        ("u_fwd_row.", "forward row engine", (31, 119, 180)),
        ("u_fwd_transpose.", "forward transpose", (158, 218, 229)),
        ("u_fwd_col.", "forward column engine", (44, 160, 44)),
        ("u_threshold.", "threshold and count", (188, 189, 34)),
        ("u_inv_col.", "inverse column engine", (148, 103, 189)),
        ("u_inv_transpose.", "inverse transpose", (227, 119, 194)),
        ("u_inv_row.", "inverse row engine", (214, 39, 40)),
        ("u_weight.", "weight multiply", (255, 127, 14)),
        ("spare_", "spare cells", (25, 25, 112)),
    ]
lane_colors = [(214, 39, 40), (255, 127, 14), (255, 152, 150), (255, 187, 120)]
other_label = "top level and repair buffers"
other_color = (190, 190, 190)
macro_fill = (242, 242, 242)
ink = (32, 32, 32)
background = (255, 255, 255)

# Cell sizes and classes
masters = {}
lef_dir = os.path.join(args.platform, "lef")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef_dir, "fake*.lef")))
lef_files += args.lef
if not lef_files:
    sys.exit(f"unit_picture: no cell LEF in {lef_dir}")
for path in lef_files:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            masters.setdefault(name, {"class": None, "size": None})
        elif name and len(words) >= 2 and words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif name and len(words) >= 4 and words[0] == "SIZE" and masters[name]["size"] is None:
            masters[name]["size"] = (float(words[1]), float(words[3]))

# Components
# A component line reads "- NAME MASTER + ... + PLACED ( X Y ) ORIENT ... ;" and may be split
# over several lines, so words are gathered up to the semicolon.
placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
components = []
dbu_per_micron = None
die = None
with open(args.def_file) as def_text:
    inside = False
    pending = ""
    for line in def_text:
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit("unit_picture: die area is not a rectangle")
                die = db.Box(*numbers)
            elif line.startswith("COMPONENTS"):
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        pending += " " + line.strip()
        if not pending.endswith(";"):
            continue
        words = pending.split()
        pending = ""
        found = placement.search(" ".join(words))
        if words[0] != "-" or not found:
            sys.exit(f"unit_picture: unplaced or unreadable component: {' '.join(words[:6])}")
        components.append((words[1].replace("\\", ""), words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
if dbu_per_micron is None or die is None or not components:
    sys.exit(f"unit_picture: {args.def_file} has no units, die area or components")

# Cells that an ECO added, by kind, from lines "added KIND NAME MASTER"
added_kinds = [
    ("flop", "added flops", (214, 39, 40)),
    ("clock_gate", "added clock gates", (31, 119, 180)),
    ("logic", "added logic", (44, 160, 44)),
    ("repair_buffer", "added hold and repair buffers", (255, 127, 14)),
]
added = {}
if args.added:
    with open(args.added) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "added":
                if len(words) != 4 or words[1] not in dict((kind, 0) for kind, _, _ in added_kinds):
                    sys.exit(f"unit_picture: unreadable line in {args.added}: {line.rstrip()}")
                added[words[2].replace("\\", "")] = words[1]
    if not added:
        sys.exit(f"unit_picture: {args.added} lists no added cell")

# Cells by unit
lane_pattern = re.compile(r"g_lane\[(\d+)\]\.")
regions = {}
counts = {}
macros = []
lane_blocks = {}
for name, master, x, y, orient in components:
    if master not in masters or masters[master]["size"] is None:
        sys.exit(f"unit_picture: no LEF size for {master} ({name})")
    width, height = (round(size * dbu_per_micron) for size in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    cell_class = masters[master]["class"]
    # A lane that is a hardened block is drawn whole in its lane's colour.
    if cell_class == "BLOCK":
        lane = lane_pattern.match(name + ".")
        if lane:
            lane_blocks[int(lane.group(1))] = box
        else:
            macros.append(box)
        continue

    # Taps, fill and the clock tree are left out, since they hide the units at this scale.
    if cell_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or name.startswith("clkbuf_"):
        continue

    key = "other"
    if args.added:
        key = added.get(name, "other")
        regions.setdefault(key, db.Region()).insert(box)
        counts[key] = counts.get(key, 0) + 1
        continue
    for prefix, label, color in units:
        if name.startswith(prefix):
            key = prefix
            if prefix == "g_lane[":
                lane = lane_pattern.match(name)
                if not lane:
                    sys.exit(f"unit_picture: lane instance without an index: {name}")
                key = f"lane {lane.group(1)}"
            break
    regions.setdefault(key, db.Region()).insert(box)
    counts[key] = counts.get(key, 0) + 1

# Where the lanes are blocks, cells named after a lane are its clock gate in the top level.
if lane_blocks:
    for key in [key for key in counts if key.startswith("lane ")]:
        regions.setdefault("other", db.Region()).insert(regions.pop(key))
        counts["other"] = counts.get("other", 0) + counts.pop(key)

legend = []
for prefix, label, color in ([] if args.added else units):
    if prefix == "g_lane[":
        lanes = sorted(int(key.split()[1]) for key in counts if key.startswith("lane "))
        if lane_blocks:
            lanes = sorted(lane_blocks)
        if not lanes or lanes != list(range(len(lanes))) or len(lanes) > len(lane_colors):
            sys.exit(f"unit_picture: lanes found in the DEF are {lanes}")
        if lane_blocks:
            continue
        legend += [(f"lane {lane}", f"lane {lane}", lane_colors[lane]) for lane in lanes]
    elif prefix not in counts and prefix in optional_units:
        continue
    elif prefix not in counts:
        sys.exit(f"unit_picture: no cell of {label} ({prefix}*) in {args.def_file}")
    else:
        legend.append((prefix, label, color))
if args.added:
    missing = sorted(set(added) - set(name for name, _, _, _, _ in components))
    if missing:
        sys.exit(f"unit_picture: {len(missing)} added cells are not in the DEF, such as {missing[0]}")
    legend = [(kind, label, color) for kind, label, color in added_kinds if kind in counts]
    if "other" in counts:
        legend.append(("other", "released cells", (215, 215, 215)))
elif "other" in counts:
    legend.append(("other", other_label, other_color))
if not macros and args.level != "dnr_lane":
    sys.exit(f"unit_picture: no macro in {args.def_file}")

# Canvas
margin = 8
layout_columns = args.width - 2 * margin
pixel = -(-die.width() // layout_columns)
layout_rows = -(-die.height() // pixel)
row_pitch = 19
legend_columns = 2
legend_rows = -(-(len(legend) + len(lane_blocks) + 1) // legend_columns)
legend_top = margin + layout_rows + 10
image_height = legend_top + legend_rows * row_pitch + row_pitch + margin
image = [bytearray(bytes(background) * args.width) for _ in range(image_height)]


def paint(row, column, color, alpha):
    if alpha <= 0.0 or not (0 <= row < image_height and 0 <= column < args.width):
        return
    alpha = min(alpha, 1.0)
    offset = 3 * column
    line = image[row]
    for channel in range(3):
        line[offset + channel] = round(line[offset + channel] * (1.0 - alpha) + color[channel] * alpha)


def coverage(region, origin, size, columns, rows):
    """Fraction of each pixel that the region covers, top row first."""
    areas = region.rasterize(origin, db.Vector(size, size), columns, rows)
    full = size ** 2
    return [[area / full for area in row] for row in reversed(areas)]


# Standard cells
# Each pixel takes the colour of the unit with the most cell area in it, and its strength from
# the total cell area, so that sparse rows and the channels between units read as lighter.
layout_origin = db.Point(die.left, die.top - layout_rows * pixel)
covers = {key: coverage(regions[key], layout_origin, pixel, layout_columns, layout_rows) for key, _, _ in legend}
full_density = 0.55
for row in range(layout_rows):
    for column in range(layout_columns):
        best = None
        total = 0.0
        for key, _, color in legend:
            value = covers[key][row][column]
            total += value
            if value > 0.0 and (best is None or value > best[0]):
                best = (value, color)
        # An ECO's added cells show wherever they lie, at full strength.
        if args.added:
            for key, _, color in legend:
                if key != "other" and covers[key][row][column] > 0.0:
                    best = (1.0, color)
                    total = full_density
                    break
        if best:
            paint(margin + row, margin + column, best[1], total / full_density)

# Macros and die outline
# Frames are cut one macro at a time, because mirrored store pairs abut and would merge into one.
frames = db.Region()
for box in macros + list(lane_blocks.values()) + [die]:
    frames += db.Region(box) - db.Region(box.enlarged(-pixel, -pixel))
macro_cover = coverage(db.Region(macros), layout_origin, pixel, layout_columns, layout_rows)
frame_cover = coverage(frames, layout_origin, pixel, layout_columns, layout_rows)
for row in range(layout_rows):
    for column in range(layout_columns):
        paint(margin + row, margin + column, macro_fill, macro_cover[row][column])
for lane, box in lane_blocks.items():
    lane_cover = coverage(db.Region(box), layout_origin, pixel, layout_columns, layout_rows)
    for row in range(layout_rows):
        for column in range(layout_columns):
            paint(margin + row, margin + column, lane_colors[lane], 0.45 * lane_cover[row][column])
for row in range(layout_rows):
    for column in range(layout_columns):
        paint(margin + row, margin + column, ink, 1.5 * frame_cover[row][column])

# Text
# KLayout's own stroke font is drawn at 100 database units a pixel and rasterized
# with its coverage, which gives smoothed edges without a font file. It has capitals only.
font = db.TextGenerator.default_generator()
text_height = 10.0
text_scale = 100


def draw_text(text, left, baseline, color=ink):
    glyphs = font.text(text, 1.0 / text_scale, text_height / (font.height() * font.dbu()))
    box = glyphs.bbox()
    below = -(box.bottom // text_scale)
    columns = box.right // text_scale + 2
    rows = below - (-box.top // text_scale)
    cover = coverage(glyphs, db.Point(0, -below * text_scale), text_scale, columns, rows)
    top = baseline + below - rows + 1
    for row in range(rows):
        for column in range(columns):
            paint(top + row, left + column, color, 1.3 * cover[row][column])


def draw_box(left, top, width, height, color):
    for row in range(top, top + height):
        for column in range(left, left + width):
            paint(row, column, color, 1.0)


# Legend
swatch = 11
column_width = (args.width - 2 * margin) // legend_columns
entries = [(f"{label} ({counts[key]:,})", color) for key, label, color in legend]
entries = [(f"lane {lane} (block)", lane_colors[lane]) for lane in sorted(lane_blocks)] + entries
if macros:
    entries.append((f"line buffer and store macros ({len(macros)})", None))
for index, (label, color) in enumerate(entries):
    left = margin + (index // legend_rows) * column_width
    top = legend_top + (index % legend_rows) * row_pitch
    if color:
        draw_box(left, top, swatch, swatch, color)
    else:
        draw_box(left, top, swatch, swatch, ink)
        draw_box(left + 1, top + 1, swatch - 2, swatch - 2, macro_fill)
    draw_text(label, left + swatch + 6, top + swatch - 1)

# Scale bar and what is left out
bar_microns = 50
bar_top = legend_top + legend_rows * row_pitch + 4
bar_length = round(bar_microns * dbu_per_micron / pixel)
draw_box(margin, bar_top + 4, bar_length, 2, ink)
draw_box(margin, bar_top, 2, 10, ink)
draw_box(margin + bar_length - 2, bar_top, 2, 10, ink)
draw_text(f"{bar_microns} um", margin + bar_length + 6, bar_top + 10)
caption = "cells added by the eco, no clock tree, taps, fill or wires" if args.added else \
    "standard cells by unit, no clock tree, taps, fill or wires"
draw_text(caption, margin + bar_length + 60, bar_top + 10, (96, 96, 96))

# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in image)
header = struct.pack(">IIBBBBB", args.width, image_height, 8, 2, 0, 0, 0)
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"unit_picture: {args.png}, {args.width} x {image_height} px, {sum(counts.values()):,} cells in {len(legend)} groups, {len(macros)} macros")
