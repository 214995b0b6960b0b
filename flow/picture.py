# ==============================================================================
# picture.py -- layout pictures colored by unit from a DEF
# ==============================================================================

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: picture.py DEF DIRECTORY")
def_file, directory = sys.argv[1:]

platform       = "/opt/orfs/flow/platforms/asap7"
macros         = {"fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"}
lef_files      = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] \
               + [f"{platform}/lef/{name}.lef" for name in sorted(macros)]
reserved_layer = "M7"


def fail(message):
    sys.exit(f"picture: {message}")


# ------------------------------------------------------------------------------
# Units and colors
# ------------------------------------------------------------------------------

units = [
    ("stream in",           0x1f5fd0, ("u_stream_in",)),
    ("label scanner",       0xff8c00, ("u_label_scan",)),
    ("counter unit",        0x20a040, ("u_counter_unit",)),
    ("timestamp and merge", 0xd62020, ("u_timestamp_unit", "u_merge")),
    ("delay unit",          0x8a3cc8, ("u_delay_unit",)),
    ("probe generator",     0x8c5a3c, ("u_probe_gen",)),
    ("result store",        0xf070c8, ("u_result_store",)),
    ("configuration",       0x98a000, ("u_config",)),
    ("stream out",          0x10c8dc, ("u_stream_out",)),
    ("BIST and collars",    0xffd200, ("u_memories",)),
]
no_unit_label = "no unit"
no_unit_color = 0xc4c4c4
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}

# Repair and hold buffers are about 12% of the cells and the top level's own
# logic about 6%, so the limit lies above their sum. A wrong prefix of a small
# unit is caught by the check that every unit has cells.
no_unit_limit = 0.25

# ------------------------------------------------------------------------------
# Cell sizes from the LEFs
# ------------------------------------------------------------------------------

sizes = {}
classes = {}
for file in lef_files:
    with open(file) as lef:
        master = None
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master:
                classes[master] = words[1:-1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [master]:
                master = None

# ------------------------------------------------------------------------------
# DEF: die, components and M7 blockages
# ------------------------------------------------------------------------------

design = None
dbu = None
die = None
components = []
stripes = []


def read_component(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            break
    else:
        fail(f"component {words[1]} is not placed")
    components.append((words[1], words[2], x, y, orientation))


def read_blockage(words):
    if words[1:3] != ["LAYER", reserved_layer]:
        return
    if "POLYGON" in words:
        fail(f"{reserved_layer} blockage drawn as a polygon: {' '.join(words)}")
    for at in [index for index, word in enumerate(words) if word == "RECT"]:
        x1, y1, x2, y2 = (int(words[at + offset]) for offset in (2, 3, 6, 7))
        stripes.append(db.Box(x1, y1, x2, y2))


readers = {"COMPONENTS": read_component, "BLOCKAGES": read_blockage}
section = None
statement = []
with open(def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu = 1.0 / int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] in readers:
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            continue
        if words[0] == "END":
            section = None
            continue
        statement += words
        if words[-1] == ";":
            readers[section](statement)
            statement = []

if design is None or dbu is None or die is None:
    fail(f"no DESIGN, UNITS or DIEAREA in {def_file}")
if not components:
    fail(f"no components in {def_file}")
if not stripes:
    fail(f"no {reserved_layer} routing blockage in {def_file}")

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

cell_boxes = [db.Region() for _ in range(len(units) + 1)]
counts = [0] * (len(units) + 1)
no_unit_names = collections.Counter()
macro_boxes = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = (round(size / dbu) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    path = name.replace("\\", "").split("/")
    if "BLOCK" in classes[master]:
        macro_boxes.append((path, box))
        continue
    if {"SPACER", "WELLTAP"} & set(classes[master]):
        continue
    unit = unit_of_prefix.get(path[0], len(units))
    if unit == len(units):
        no_unit_names[re.sub(r"\d+", "N", name.replace("\\", ""))] += 1
    cell_boxes[unit].insert(box)
    counts[unit] += 1

total = sum(counts)
labels = [label for label, _, _ in units] + [no_unit_label]
for label, count in zip(labels, counts):
    print(f"picture: {label:22s} {count:7,d} cells  {100.0 * count / total:5.1f}%")
print(f"picture: {'total':22s} {total:7,d} cells, {len(macro_boxes)} macros, {len(stripes)} {reserved_layer} stripes")
common = ", ".join(f"{name} {count}" for name, count in no_unit_names.most_common(6))
print(f"picture: commonest names in no unit: {common}")

empty = [label for label, count in zip(labels, counts[:-1]) if count == 0]
if empty:
    fail(f"no cell found for {', '.join(empty)}, check the prefixes")
if counts[-1] > no_unit_limit * total:
    fail(f"{100.0 * counts[-1] / total:.1f}% of the cells are in no unit, over {100 * no_unit_limit:.0f}%")

# ------------------------------------------------------------------------------
# Picture layout
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell(design)
um = round(1.0 / dbu)

cell_layers  = [layout.layer(index + 1, 0) for index in range(len(units) + 1)]
macro_layer  = layout.layer(20, 0)
stripe_layer = layout.layer(21, 0)
die_layer    = layout.layer(22, 0)
legend_layer = layout.layer(23, 0)
ground_layer = layout.layer(24, 0)
label_layer  = layout.layer(25, 0)

for layer, region in zip(cell_layers, cell_boxes):
    top.shapes(layer).insert(region.merged())
top.shapes(stripe_layer).insert(db.Region(stripes) & db.Region(die))
top.shapes(die_layer).insert(die)
for _, box in macro_boxes:
    top.shapes(macro_layer).insert(box)


def write(layer, text, x, y, height, rotation=db.Trans.R0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    shape = db.Text(text, db.Trans(rotation, x, y), round(height), -1)
    shape.halign = halign
    shape.valign = valign
    top.shapes(layer).insert(shape)


# Macro names, on a white ground across the stripes
advance = 0.9
names = ["/".join(path[1:-1]) if len(path) > 2 else "/".join(path) for path, _ in macro_boxes]
label_height = min(min(0.9 * max(box.width(), box.height()) / (advance * len(text)), 0.3 * min(box.width(), box.height()))
                   for text, (_, box) in zip(names, macro_boxes))
for text, (_, box) in zip(names, macro_boxes):
    along, across = round((advance * len(text) + 0.4) * label_height), round(1.6 * label_height)
    if box.height() > box.width():
        rotation = db.Trans.R90
        along, across = across, along
    else:
        rotation = db.Trans.R0
    center = box.center()
    top.shapes(ground_layer).insert(db.Box(center.x - along // 2, center.y - across // 2, center.x + along // 2, center.y + across // 2))
    write(label_layer, text, center.x, center.y, label_height, rotation, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

# Legend right of the die
text_height = 4 * um
pitch = 8 * um
swatch = db.Box(0, 0, 7 * um, 5 * um)
legend_left = die.right + 10 * um
count_right = legend_left + 110 * um
entries = [(cell_layers[index], labels[index], counts[index]) for index in range(len(labels))]
entries += [(macro_layer, "SRAM macro", len(macro_boxes)), (stripe_layer, f"{reserved_layer} reservation", len(stripes))]
y = die.top - 5 * um
write(legend_layer, design, legend_left, y, 5 * um)
y -= 7 * um
write(legend_layer, os.path.basename(def_file), legend_left, y, text_height)
y -= 14 * um
for layer, label, count in entries:
    top.shapes(layer).insert(swatch.moved(legend_left, y))
    write(legend_layer, label, legend_left + 10 * um, y, text_height)
    write(legend_layer, f"{count:,}", count_right, y, text_height, halign=db.HAlign.HAlignRight)
    y -= pitch
write(legend_layer, "count of cells, macros and stripes", legend_left, y, 3 * um)

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

# Font 2 is a stroke font that follows the text size and rotation, which the
# default font ignores.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()

# Layers listed last are drawn on top. The text layers are white, because the
# view marks every text origin with a dot in the layer color.
styles = [(layer, color, color, 0, 1) for layer, color in zip(cell_layers, [color for _, color, _ in units] + [no_unit_color])]
styles += [
    (macro_layer,        0xffffff, 0x000000, 0, 1),
    (stripe_layer,       0x808080, 0x404040, 9, 1),
    (die_layer,          0x000000, 0x000000, 1, 1),
    (legend_layer,       0xffffff, 0xffffff, 0, 2),
    (ground_layer,       0xffffff, 0xffffff, 0, 1),
    (label_layer,        0xffffff, 0xffffff, 0, 1),
]
for layer, fill, frame, pattern, width in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 2 * um
large = db.Box(die.left - margin, die.bottom - margin, count_right + margin, die.top + margin)
large_height = 1000
os.makedirs(directory, exist_ok=True)
view.save_image_with_options(f"{directory}/layout_units.png", round(large_height * large.width() / large.height()),
                             large_height, 0, 2, 0, large.to_dtype(dbu), False)

# Macro names are hidden in the small picture, where they would be a smudge.
entry = view.begin_layers()
while not entry.at_end():
    if entry.current().source_layer_index in (label_layer, ground_layer):
        entry.current().visible = False
    entry.next()
small = db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
small_width = 360
view.save_image_with_options(f"{directory}/layout.png", small_width, round(small_width * small.height() / small.width()),
                             0, 1, 0, small.to_dtype(dbu), False)
for file in ("layout_units.png", "layout.png"):
    print(f"picture: {directory}/{file} {os.path.getsize(f'{directory}/{file}'):,} bytes")
