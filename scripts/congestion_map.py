#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEVELS = 10
LONG_SIDE_PX = 1500

# Pale yellow to dark red by tenths of the capacity, and black above it
COLOURS = [0xffffe5, 0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x993404, 0x662506, 0x3d1503]
OVERFLOW = 0x000000


def fail(message):
    sys.exit("congestion_map: " + message)


# ARGUMENTS
parser = argparse.ArgumentParser(description="Global routing usage per gcell, from a heat map table")
parser.add_argument("stem", help="table stem: STEM.csv and STEM.macros from flow/lib/congestion_map.tcl")
parser.add_argument("--title", default="global routing usage")
parser.add_argument("--out", required=True, help="PNG file to write")
arguments = parser.parse_args()
for suffix in (".csv", ".macros"):
    if not os.path.isfile(arguments.stem + suffix):
        fail("missing " + arguments.stem + suffix)

# GCELLS AND MACROS
gcells = []
with open(arguments.stem + ".csv") as table:
    for row in csv.DictReader(table):
        gcells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
if not gcells:
    fail("no gcells in " + arguments.stem + ".csv")
die = None
macros = []
with open(arguments.stem + ".macros") as table:
    for line in table:
        words = line.split()
        if words[0] == "die":
            die = [float(word) for word in words[1:5]]
        else:
            macros.append((words[0], *[float(word) for word in words[1:5]]))
if die is None:
    fail("no die in " + arguments.stem + ".macros")
# Gcells under a partition hold only the top's M7 and are left out. The
# partitions route themselves.
def under_partition(gcell):
    x, y = (gcell[0] + gcell[2]) / 2, (gcell[1] + gcell[3]) / 2
    return any(name.startswith("u_lane") and left <= x <= right and bottom <= y <= top
               for name, left, bottom, right, top in macros)


gcells = [gcell for gcell in gcells if not under_partition(gcell)]
worst = max(gcells, key=lambda gcell: gcell[4])
over = sum(1 for gcell in gcells if gcell[4] > 100.0)

# PICTURE
dbu = 0.001
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("congestion_map")
styles = []


def layer(fill, frame, dither=0, width=1):
    styles.append((fill, frame, dither, width))
    return canvas.shapes(picture.layer(len(styles), 0))


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


scale_um = max(die[2] - die[0], die[3] - die[1]) / (0.85 * LONG_SIDE_PX)
text_um = 16 * scale_um
extent = box(*die)
heat = [layer(colour, colour) for colour in COLOURS] + [layer(OVERFLOW, OVERFLOW)]
partitions = layer(0xdddddd, 0x1f4e9c, 0, 2)
outlines = layer(0xffffff, 0x1f4e9c, 1, 2)
frame_layer = layer(0xffffff, 0x202020, 1, 1)
texts = layer(0x202020, 0x202020)


def add_text(string, x, y, size_um, halign=db.Text.HAlignCenter):
    global extent
    text = db.Text(string, db.Trans(db.Vector(um(x), um(y))))
    text.size = um(size_um)
    text.halign = halign
    text.valign = db.Text.VAlignCenter
    texts.insert(text)
    length = 0.8 * size_um * len(string)
    left = x if halign == db.Text.HAlignLeft else x - length / 2
    extent += box(left, y - size_um, left + length, y + size_um)


# One merged region per level
regions = [db.Region() for number in range(LEVELS + 1)]
for x0, y0, x1, y1, value in gcells:
    number = LEVELS if value > 100.0 else min(LEVELS - 1, int(value / 100.0 * LEVELS))
    regions[number].insert(box(x0, y0, x1, y1))
for number, region in enumerate(regions):
    heat[number].insert(region.merged())
frame_layer.insert(box(*die))

# Macro outlines and labels
for name, left, bottom, right, top in macros:
    (partitions if name.startswith("u_lane") else outlines).insert(box(left, bottom, right, top))
    index = "".join(re.findall(r"\[\d+\]", name))
    short = re.sub(r"\[.*", "", name.split(".")[-1]) if not index else "file " + index.strip("[]")
    if name.startswith("u_lane"):
        short = name
    add_text(short, (left + right) / 2, (bottom + top) / 2, text_um if short.startswith("u_lane") else 0.8 * text_um)

# Title and caption
title_y = die[3] + 2.5 * text_um
add_text(arguments.title, die[0], title_y + 1.8 * text_um, 1.4 * text_um, db.Text.HAlignLeft)
add_text("worst gcell outside the partitions %.0f%% at (%.1f, %.1f um); %d gcells over capacity"
         % (worst[4], (worst[0] + worst[2]) / 2, (worst[1] + worst[3]) / 2, over),
         die[0], title_y, text_um, db.Text.HAlignLeft)

# Colour bar below the die
bar_top = die[1] - 3 * text_um
bar_bottom = bar_top - 2 * text_um
bar_left = die[0]
bar_right = die[0] + 0.6 * (die[2] - die[0])
step = (bar_right - bar_left) / (LEVELS + 1)
for number in range(LEVELS + 1):
    heat[number].insert(box(bar_left + number * step, bar_bottom, bar_left + (number + 1) * step, bar_top))
    label = "%d" % (number * 100 // LEVELS) if number < LEVELS else ">100"
    add_text(label, bar_left + number * step, bar_top + 1.4 * text_um, text_um)
add_text("% of gcell capacity", bar_right + 3 * text_um, bar_top + 1.4 * text_um, text_um, db.Text.HAlignLeft)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
index = view.show_layout(picture, False)
view.clear_layers()
for number, (fill, frame, dither, width) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = extent.enlarged(um(3 * text_um), um(3 * text_um))
width_px = int(round(frame.width() * dbu / scale_um))
height_px = int(round(frame.height() * dbu / scale_um))
view.save_image_with_options(arguments.out, width_px, height_px, 0, 2, 0, frame.to_dtype(dbu), False)
print("%s: worst gcell %.0f%%, %d over capacity, %s" % (arguments.title, worst[4], over, arguments.out))
