import re
import pya

# Variables from the command line (klayout -rd): def_file, lef_files, image_file

LONG_SIDE_PX = 1500
SUPPLIES = {"VDD", "VSS"}
WRAPPERS = {"u_ram", "u_regfile"}
CHANNEL_MAX_UM = 20.0

# READ
# Routing, vias and blockages are not read, so the picture shows placement and pins only.
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_files.split()
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = True
config.produce_lef_pins = True
config.lef_pins_suffix = ".LEFPIN"
config.pin_property_name = "pin"
config.instance_property_name = "inst"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()
dbu = source.dbu
outline_layer = source.find_layer(pya.LayerInfo("OUTLINE"))
die = design.bbox_per_layer(outline_layer)

# STYLES
# key, legend, fill, frame, dither pattern, frame width
STYLES = [
    ("fill", "Fill, decap and taps", 0xececec, 0xececec, 0, 0),
    ("logic", "Logic cells", 0x8dbfe0, 0x3a7fb8, 0, 1),
    ("register", "Registers", 0xfd9f55, 0xb84d0b, 0, 1),
    ("clock", "Clock tree and gates", 0x41ab5d, 0x1b6e31, 0, 1),
    ("hold", "Hold buffers", 0x8c8c8c, 0x4d4d4d, 0, 1),
    ("channel", "Channel between macros", 0xffffff, 0xa0a0a0, 5, 1),
    ("siu_lane", "Partition siu_lane", 0xe7e1f3, 0x5e3c99, 5, 3),
    ("fakeregfile_64x64", "fakeregfile_64x64", 0xfbd3e6, 0xc51b7d, 5, 3),
    ("fakeram7_64x256", "fakeram7_64x256", 0xd1ece8, 0x01665e, 5, 3),
    ("fakeregfile_32x46", "fakeregfile_32x46", 0xf6e3bf, 0x8c510a, 5, 3),
    ("macro", "Other macros", 0xe0e0e0, 0x404040, 5, 3),
    ("macro_pin", "Macro signal pins", 0xfb6a4a, 0xfb6a4a, 0, 0),
    ("pin", "Signal pins", 0xcb181d, 0xcb181d, 0, 0),
    ("scale", "", 0x000000, 0x000000, 0, 0),
    ("die", "", 0xffffff, 0x000000, 1, 2),
    ("text", "", 0x202020, 0x202020, 0, 0),
]

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(design.name)
layers = {}
for number, style in enumerate(STYLES):
    layers[style[0]] = picture.layer(number + 1, 0)
counts = dict((style[0], 0) for style in STYLES)

# The long side of the die takes about 85% of the picture
scale_um = max(die.width(), die.height()) * dbu / (0.85 * LONG_SIDE_PX)
text_um = 12 * scale_um
extent = pya.Box(die)


def um(value):
    return int(round(value / dbu))


def shapes(key):
    return canvas.shapes(layers[key])


def add_text(string, x, y, size_um, anchor="cc", vertical=False):
    global extent
    rotation = pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0)
    text = pya.Text(string, pya.Trans(pya.Vector(x, y)) * rotation)
    text.size = um(size_um)
    text.halign = {"l": pya.Text.HAlignLeft, "c": pya.Text.HAlignCenter, "r": pya.Text.HAlignRight}[anchor[0]]
    text.valign = {"b": pya.Text.VAlignBottom, "c": pya.Text.VAlignCenter, "t": pya.Text.VAlignTop}[anchor[1]]
    shapes("text").insert(text)

    # Estimated box of the drawn text, for the picture's frame
    length = um(0.8 * size_um * len(string))
    height = um(size_um)
    left = {"l": 0, "c": -length // 2, "r": -length}[anchor[0]]
    bottom = {"b": 0, "c": -height // 2, "t": -height}[anchor[1]]
    box = pya.Box(left, bottom, left + length, bottom + height).transformed(rotation)
    extent += box.moved(x, y)


def marker(point, half_px):
    half = um(half_px * scale_um)
    return pya.Box(point.x - half, point.y - half, point.x + half, point.y + half)


shapes("die").insert(die)

# CELLS
CELL_KEYS = ("fill", "logic", "register", "clock", "hold")


def cell_class(master, instance):
    if "_ASAP7_" not in master:
        return master if master in layers else "macro"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if instance.startswith("clk") or master.startswith(("ICG", "CKINV")):
        return "clock"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "register"
    if master.startswith("HB"):
        return "hold"
    return "logic"


outline_of = {}
macros = []
row_height = die.height()
for instance in design.each_inst():
    name = instance.property("inst")
    if name is None:
        continue
    master = instance.cell.name
    if master not in outline_of:
        outline_of[master] = instance.cell.bbox_per_layer(outline_layer)
        if outline_of[master].empty():
            raise RuntimeError("no LEF macro read for %s (instance %s)" % (master, name))
    box = outline_of[master].transformed(instance.trans)
    key = cell_class(master, name)
    counts[key] += 1
    if key in CELL_KEYS:
        shapes(key).insert(box)
        row_height = min(row_height, box.height())
    else:
        macros.append((box, key, name.replace("\\", ""), master, instance))

# MACROS
# A label is the instance's last name that is not a wrapper or generate block,
# with the bus index of the whole path (u_queue_ram[3]). Where that does not
# fit, the macro shows its index and the legend gives the name.
def fitted_size(box, string, vertical):
    span = (box.height() if vertical else box.width()) * dbu
    return min(2 * text_um, 0.8 * span / (0.7 * len(string)))


def orientation(box, string):
    across = fitted_size(box, string, False)
    return len(string) > 3 and across < 1.5 * text_um and fitted_size(box, string, True) > across


notes = {}
for box, key, name, master, instance in macros:
    shapes(key).insert(box)
    index = "".join(re.findall(r"\[\d+\]", name))
    parts = [re.sub(r"\[.*", "", part) for part in name.split(".")]
    parts = [part for part in parts if part not in WRAPPERS and not part.startswith("g_")]
    label = (parts[-1] if parts else name) + index
    vertical = orientation(box, label)
    if fitted_size(box, label, vertical) < 0.75 * text_um and index:
        notes[key] = label.replace(index, "[n]")
        label = index
        vertical = orientation(box, label)
    size = fitted_size(box, label, vertical)
    small = min(0.7 * size, fitted_size(box, master, vertical))
    lines = [(label, size)] + ([(master, small)] if small >= 0.6 * text_um else [])
    middle = box.center()
    for number, (string, height) in enumerate(lines):
        offset = um(0.7 * size) * (1 if number == 0 else -1) if len(lines) == 2 else 0
        if vertical:
            add_text(string, middle.x - offset, middle.y, height, "cc", True)
        else:
            add_text(string, middle.x, middle.y + offset, height, "cc")

# Macro pins from their LEF, supplies left out
for info in source.layer_infos():
    if "PIN" not in info.name:
        continue
    layer = source.layer(info)
    for box, key, name, master, instance in macros:
        for shape in instance.cell.shapes(layer).each():
            if shape.property("pin") in SUPPLIES:
                continue
            shapes("macro_pin").insert(marker(shape.bbox().transformed(instance.trans).center(), 1.5))
            counts["macro_pin"] += 1

# CHANNELS
# A channel is the gap between two macros of one kind that face each other
# along most of their edges, with no macro in between.
for first in macros:
    for second in macros:
        a, b = first[0], second[0]
        if first[3] != second[3] or b.left <= a.right:
            continue
        bottom, top = max(a.bottom, b.bottom), min(a.top, b.top)
        width = (b.left - a.right) * dbu
        if width < 1 or width > CHANNEL_MAX_UM or top - bottom < 0.5 * min(a.height(), b.height()):
            continue
        channel = pya.Box(a.right, bottom, b.left, top)
        if any(other[0].overlaps(channel) for other in macros):
            continue
        shapes("channel").insert(channel)
        counts["channel"] += 1
        if width > 2 * text_um:
            add_text("%.2f um" % width, channel.center().x, channel.center().y, text_um, "cc", True)

# PINS
# A pin is far below one pixel, so each is drawn as a marker of a few pixels,
# and the pins are named by group outside the die.
groups = {}
for info in source.layer_infos():
    if "PIN" not in info.name:
        continue
    for shape in design.shapes(source.layer(info)).each():
        pin = shape.property("pin")
        if pin is None or pin in SUPPLIES:
            continue
        middle = shape.bbox().center()
        shapes("pin").insert(marker(middle, 2.5))
        counts["pin"] += 1
        distances = {
            "west": middle.x - die.left, "east": die.right - middle.x,
            "south": middle.y - die.bottom, "north": die.top - middle.y,
        }
        edge = min(distances, key=distances.get)
        prefix = re.match(r"[a-z]+_", pin)
        group = prefix.group(0) if prefix else re.sub(r"\[.*", "", pin)
        along = middle.x if edge in ("south", "north") else middle.y
        groups.setdefault((edge, group), []).append((along, re.sub(r"\[.*", "", pin)))

labels = {}
for (edge, group), places in groups.items():
    buses = set(bus for along, bus in places)
    text = buses.pop() if len(buses) == 1 else "%s (%d)" % (group, len(places))
    labels.setdefault(edge, []).append((min(places)[0], max(places)[0], text))

# A label that would overlap its neighbour moves one row away from the edge
gap = um(2 * text_um)
bar = um(0.25 * text_um)
for edge, entries in labels.items():
    rows = []
    for low, high, text in sorted(entries):
        middle = (low + high) // 2
        across = edge in ("south", "north")
        half = um(0.4 * text_um * len(text)) if across else um(0.6 * text_um)
        row = 0
        while row < len(rows) and rows[row] > middle - half:
            row += 1
        if row == len(rows):
            rows.append(0)
        rows[row] = middle + half
        if edge == "south":
            shapes("pin").insert(pya.Box(low, die.bottom - gap // 2 - bar, high, die.bottom - gap // 2))
            add_text(text, middle, die.bottom - gap - row * um(1.6 * text_um), text_um, "ct")
        elif edge == "north":
            shapes("pin").insert(pya.Box(low, die.top + gap // 2, high, die.top + gap // 2 + bar))
            add_text(text, middle, die.top + gap + row * um(1.6 * text_um), text_um, "cb")
        elif edge == "west":
            shapes("pin").insert(pya.Box(die.left - gap // 2 - bar, low, die.left - gap // 2, high))
            add_text(text, die.left - gap - row * um(9 * text_um), middle, text_um, "rc")
        else:
            shapes("pin").insert(pya.Box(die.right + gap // 2, low, die.right + gap // 2 + bar, high))
            add_text(text, die.right + gap + row * um(9 * text_um), middle, text_um, "lc")

# LEGEND
# Below a wide die, beside a tall one
swatch = um(1.2 * text_um)
step = um(1.8 * text_um)
entries = []
for key, legend, fill, line, dither, width in STYLES:
    if legend and counts[key]:
        note = ", " + notes[key] if key in notes else ""
        entries.append((key, "%s (%d)%s" % (legend, counts[key], note)))
if die.width() >= die.height():
    columns = 3
    left = die.left
    top = extent.bottom - step
    column_width = die.width() // columns
else:
    columns = 1
    left = extent.right + um(3 * text_um)
    top = die.top
    column_width = 0

title = "%s, %.2f x %.2f um" % (design.name, die.width() * dbu, die.height() * dbu)
add_text(title, left, top, 1.3 * text_um, "lt")
for number, (key, legend) in enumerate(entries):
    x = left + (number % columns) * column_width
    y = top - step * (2 + number // columns)
    shapes(key).insert(pya.Box(x, y - swatch, x + 2 * swatch, y))
    add_text(legend, x + 3 * swatch, y - swatch // 2, text_um, "lc")

# Scale bar of a round length near a tenth of the die
length_um = max([length for length in (10, 20, 50, 100) if length <= die.width() * dbu / 8] or [5])
number = len(entries)
x = left + (number % columns) * column_width
y = top - step * (2 + number // columns)
shapes("scale").insert(pya.Box(x, y - swatch // 2 - bar, x + um(length_um), y - swatch // 2 + bar))
add_text("%d um" % length_um, x + um(length_um) + swatch, y - swatch // 2, text_um, "lc")

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
index = view.show_layout(picture, False)
view.clear_layers()

# Cell outlines only where a row is a few pixels high, else the frames hide the fill colours
outlines = row_height * dbu / scale_um >= 2
for number, (key, legend, fill, line, dither, width) in enumerate(STYLES):
    if key in CELL_KEYS and not outlines:
        line = fill
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    node.name = key
    node.fill_color = fill
    node.frame_color = line
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = extent.enlarged(um(3 * text_um), um(3 * text_um))
width_px = int(round(frame.width() * dbu / scale_um))
height_px = int(round(frame.height() * dbu / scale_um))
view.save_image_with_options(image_file, width_px, height_px, 0, 2, 0, frame.to_dtype(dbu), False)
