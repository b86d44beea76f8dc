#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

import numpy
import klayout.db as db

from map_picture import MapPicture

LEVELS = 20
BIN_UM = 1.0
LONG_SIDE_PX = 1500
WRAPPERS = {"u_ram", "u_regfile"}

# Pale yellow to dark red, so that a hot spot stands out on a white page
COLOURS = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]


def fail(message):
    sys.exit("drop_map: " + message)


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(position), len(COLOURS) - 2)
    weight = position - low
    mixed = 0
    for shift in (16, 8, 0):
        a = (COLOURS[low] >> shift) & 0xff
        b = (COLOURS[low + 1] >> shift) & 0xff
        mixed |= int(round(a + (b - a) * weight)) << shift
    return mixed


# ARGUMENTS
parser = argparse.ArgumentParser(description="Static IR drop of one supply net over the die, from a sign-off folder")
parser.add_argument("folder", help="output folder of signoff run")
parser.add_argument("--net", default="VDD")
parser.add_argument("--out", required=True, help="PNG file to write")
parser.add_argument("--limits", help="limits file with ir_drop_pct (default: signoff/NAME.limits.toml)")
arguments = parser.parse_args()

folder = arguments.folder
net = arguments.net
voltage_file = os.path.join(folder, "ir", net + ".voltage.csv")
def_file = os.path.join(folder, "layout", "final.def")
for path in (voltage_file, def_file, os.path.join(folder, "ir", "VDD.log"), os.path.join(folder, "report.json")):
    if not os.path.isfile(path):
        fail("missing " + path)

# SUPPLY AND LIMIT
# The drop of either rail is given against the VDD supply of the analysis.
def log_value(path, field):
    with open(path) as log:
        for line in log:
            if line.startswith(field):
                return float(line.split(":")[1].split()[0])
    fail("no '%s' in %s" % (field, path))


supply = log_value(os.path.join(folder, "ir", "VDD.log"), "Supply voltage")
reported_mv = 1000 * log_value(os.path.join(folder, "ir", net + ".log"), "Worstcase IR drop")
with open(os.path.join(folder, "report.json")) as report:
    design_name = json.load(report)["name"]
limits_file = arguments.limits or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                                               design_name + ".limits.toml")
with open(limits_file, "rb") as limits:
    limit_pct = tomllib.load(limits)["limits"]["ir_drop_pct"]
limit_mv = limit_pct / 100 * supply * 1000

# NODES
# One row per instance and supply pin, at the instance's centre
names, xs, ys, drops = [], [], [], []
with open(voltage_file) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        names.append(row["Instance"])
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(1000 * (supply - volts if net != "VSS" else volts))
if not names:
    fail("no nodes in " + voltage_file)
xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
worst = int(numpy.argmax(drops))
worst_mv = drops[worst]
if abs(worst_mv - reported_mv) > 0.01:
    fail("worst node %.3f mV differs from the report's %.3f mV" % (worst_mv, reported_mv))

# DIE, MACROS AND FEEDS
sizes = {}
for lef in glob.glob(os.path.join(folder, "macros", "*", "signoff_view.lef")):
    with open(lef) as text:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    sizes[os.path.basename(os.path.dirname(lef))] = (float(size.group(1)), float(size.group(2)))

die = None
macros = {}
feeds = []
section = None
pin_net = None
pin_shapes = []
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[i]) / units for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            place = line.index("(")
            x, y, orientation = line[place + 1:].replace(")", " ").split()[:3]
            width, height = sizes[words[2]]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / units, float(y) / units
            macros[words[1]] = (words[2], left, bottom, left + width, bottom + height)
        elif section == "PINS":
            # Supply pin shapes are relative to the pin's placement, given after them
            if words[0] == "-":
                pin_net = words[4] if words[3] == "NET" else None
                pin_shapes = []
            elif pin_net == net and words[:2] == ["+", "LAYER"]:
                pin_shapes.append([float(words[i]) / units for i in (4, 5, 8, 9)])
            elif pin_net == net and words[1] in ("FIXED", "PLACED"):
                x, y = float(words[3]) / units, float(words[4]) / units
                feeds += [(x + a, y + b, x + c, y + d) for a, b, c, d in pin_shapes]
                pin_shapes = []
if die is None:
    fail("no DIEAREA in " + def_file)

# GRID
# Each bin shows the largest drop among the cells whose centre lies in it. An
# empty bin takes the largest of its neighbours, so that the rows show no
# pinholes. Macros are drawn whole with the value of their one node.
is_macro = numpy.array([name in macros for name in names])
columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
rows = int(math.ceil((die[3] - die[1]) / BIN_UM))
cells = ~is_macro
column_of = numpy.clip(((xs[cells] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
row_of = numpy.clip(((ys[cells] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
flat = numpy.full(rows * columns, -numpy.inf)
numpy.maximum.at(flat, row_of * columns + column_of, drops[cells])
grid = flat.reshape(rows, columns)
padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
grid = numpy.where(numpy.isinf(grid), neighbours, grid)
for name, (master, left, bottom, right, top) in macros.items():
    inside = (slice(int(bottom / BIN_UM), int(math.ceil(top / BIN_UM))), slice(int(left / BIN_UM), int(math.ceil(right / BIN_UM))))
    grid[inside] = -numpy.inf
node_of = dict((names[i], drops[i]) for i in numpy.nonzero(is_macro)[0])

# SCALE
# The scale runs to the worst node or the limit, whichever is higher, in whole mV.
top_mv = max(1.0, math.ceil(max(worst_mv, limit_mv)))
tick_mv = 1.0 if top_mv <= 12 else 2.0 if top_mv <= 24 else 5.0


def level(value):
    return min(LEVELS - 1, max(0, int(value / top_mv * LEVELS)))


# PICTURE
picture = MapPicture("drop_map", die, LONG_SIDE_PX, 12)
layer = picture.layer
um = picture.um
box = picture.box
add_text = picture.add_text
scale_um = picture.scale_um
text_um = picture.text_um
heat = [layer(colour((number + 0.5) / LEVELS), colour((number + 0.5) / LEVELS)) for number in range(LEVELS)]
empty = layer(0xe4e4e4, 0xc0c0c0, 2, 1)
straps = layer(0x808080, 0x808080, 0, 0)
outlines = layer(0xffffff, 0x202020, 5, 2)
bar_frame = layer(0xffffff, 0x202020, 1, 1)
marker = layer(0x000000, 0x000000, 1, 3)


# Heat map, one merged region per colour level
regions = [db.Region() for number in range(LEVELS)]
for row in range(rows):
    for column in range(columns):
        value = grid[row, column]
        if numpy.isfinite(value):
            x, y = die[0] + column * BIN_UM, die[1] + row * BIN_UM
            regions[level(value)].insert(box(x, y, min(x + BIN_UM, die[2]), min(y + BIN_UM, die[3])))
covered = db.Region()
for number, region in enumerate(regions):
    region.merge()
    heat[number].insert(region)
    covered += region
for name, (master, left, bottom, right, top) in macros.items():
    macro_box = box(left, bottom, right, top)
    covered.insert(macro_box)
    if name in node_of:
        heat[level(node_of[name])].insert(macro_box)
empty.insert(db.Region(box(*die)) - covered.merged())

# Supply feeds of this net, drawn thin over the map
for feed in feeds:
    straps.insert(box(*feed))

# Macro outlines and labels
unlabelled = []
for name, (master, left, bottom, right, top) in macros.items():
    outlines.insert(box(left, bottom, right, top))
    path = name.replace("\\", "")
    index = "".join(re.findall(r"\[\d+\]", path))
    parts = [re.sub(r"\[.*", "", part) for part in path.split(".")]
    parts = [part for part in parts if part not in WRAPPERS and not part.startswith("g_")]
    short = (parts[-1] if parts else path) + index
    if index and len(short) * 0.7 * text_um > 0.9 * (right - left):
        short = index
    value = "%.2f mV" % node_of[name] if name in node_of else "no node"
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    if len(value) * 0.7 * text_um < 0.9 * (right - left):
        add_text(short, middle_x, middle_y + 0.9 * text_um, 1.2 * text_um)
        add_text(value, middle_x, middle_y - 0.9 * text_um, text_um)
    else:
        add_text(short, middle_x, middle_y, 0.8 * text_um)
        unlabelled.append("%s %s" % (short, value))

# Worst node
x, y = xs[worst], ys[worst]
radius = um(8 * scale_um)
ring = db.Polygon.ellipse(db.Box(um(x) - radius, um(y) - radius, um(x) + radius, um(y) + radius), 48)
marker.insert(ring)
marker.insert(db.Box(um(x) - radius // 3, um(y) - radius // 3, um(x) + radius // 3, um(y) + radius // 3))

# Title and caption
title_y = die[3] + 2.5 * text_um
worst_name = names[worst].replace("\\", "")
add_text("%s, static drop on %s (supply %.2f V)" % (design_name, net, supply), die[0], title_y + 1.8 * text_um,
         1.4 * text_um, db.Text.HAlignLeft)
add_text("worst %.2f mV (%.2f%%) at %s (%.1f, %.1f um), circled; limit %.2f%% (%.2f mV)"
         % (worst_mv, worst_mv / supply / 10, worst_name, x, y, limit_pct, limit_mv),
         die[0], title_y, text_um, db.Text.HAlignLeft)

# Colour bar below the die, mV above and % of the supply below
bar_top = die[1] - 3 * text_um
bar_bottom = bar_top - 2 * text_um
bar_left = die[0]
bar_right = die[0] + 0.6 * (die[2] - die[0])
step = (bar_right - bar_left) / LEVELS
for number in range(LEVELS):
    heat[number].insert(box(bar_left + number * step, bar_bottom, bar_left + (number + 1) * step, bar_top))
bar_frame.insert(box(bar_left, bar_bottom, bar_right, bar_top))
for number in range(int(top_mv / tick_mv) + 1):
    x = bar_left + number * tick_mv / top_mv * (bar_right - bar_left)
    straps.insert(box(x - 0.5 * scale_um, bar_top, x + 0.5 * scale_um, bar_top + 0.6 * text_um))
    add_text("%g" % (number * tick_mv), x, bar_top + 1.4 * text_um, text_um)
top_pct = top_mv / supply / 10
tick_pct = 0.1 if top_pct <= 1.2 else 0.2 if top_pct <= 2.4 else 0.5
for number in range(int(top_pct / tick_pct + 1e-9) + 1):
    x = bar_left + number * tick_pct / top_pct * (bar_right - bar_left)
    straps.insert(box(x - 0.5 * scale_um, bar_bottom - 0.6 * text_um, x + 0.5 * scale_um, bar_bottom))
    add_text("%.1f" % (number * tick_pct), x, bar_bottom - 1.4 * text_um, text_um)
add_text("mV", bar_right + 3 * text_um, bar_top + 1.4 * text_um, text_um, db.Text.HAlignLeft)
add_text("%% of %.2f V" % supply, bar_right + 3 * text_um, bar_bottom - 1.4 * text_um, text_um, db.Text.HAlignLeft)
x = bar_left + limit_mv / top_mv * (bar_right - bar_left)
marker.insert(box(x - scale_um, bar_bottom - 0.5 * text_um, x + scale_um, bar_top + 0.5 * text_um))
add_text("limit", x, bar_top + 2.8 * text_um, text_um)

# Key beside the bar
key_x = bar_right + 14 * text_um
key_y = bar_top
empty.insert(box(key_x, key_y - 1.2 * text_um, key_x + 2.4 * text_um, key_y))
add_text("no cells", key_x + 3.2 * text_um, key_y - 0.6 * text_um, text_um, db.Text.HAlignLeft)
straps.insert(box(key_x + 1.1 * text_um, key_y - 3.8 * text_um, key_x + 1.3 * text_um, key_y - 2.2 * text_um))
add_text("%s feed straps (pins)" % net, key_x + 3.2 * text_um, key_y - 3.0 * text_um, text_um, db.Text.HAlignLeft)
heat[LEVELS // 2].insert(box(key_x, key_y - 6.0 * text_um, key_x + 2.4 * text_um, key_y - 4.8 * text_um))
outlines.insert(box(key_x, key_y - 6.0 * text_um, key_x + 2.4 * text_um, key_y - 4.8 * text_um))
add_text("macro, one node", key_x + 3.2 * text_um, key_y - 5.4 * text_um, text_um, db.Text.HAlignLeft)
for number in range(0, len(unlabelled), 3):
    add_text(", ".join(unlabelled[number:number + 3]), key_x + 3.2 * text_um, key_y - (7.8 + 2.4 * number / 3) * text_um,
             text_um, db.Text.HAlignLeft)

# RENDER
picture.save(arguments.out)
print("%s %s: worst %.2f mV (%.2f%%) at %s (%.1f, %.1f), limit %.2f%%, %s"
      % (design_name, net, worst_mv, worst_mv / supply / 10, worst_name, xs[worst], ys[worst], limit_pct, arguments.out))
