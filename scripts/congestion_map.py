#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import klayout.db as db

from map_picture import MapPicture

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
picture = MapPicture("congestion_map", die, LONG_SIDE_PX, 16)
box = picture.box
add_text = picture.add_text
text_um = picture.text_um
heat = [picture.layer(colour, colour) for colour in COLOURS] + [picture.layer(OVERFLOW, OVERFLOW)]
partitions = picture.layer(0xdddddd, 0x1f4e9c, 0, 2)
outlines = picture.layer(0xffffff, 0x1f4e9c, 1, 2)
frame_layer = picture.layer(0xffffff, 0x202020, 1, 1)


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
picture.save(arguments.out)
print("%s: worst gcell %.0f%%, %d over capacity, %s" % (arguments.title, worst[4], over, arguments.out))
