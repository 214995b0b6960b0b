# ==============================================================================
# gds.py -- final DEF merged with the cell layouts into GDS
# ==============================================================================

import collections
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_file, gds_file = sys.argv[1:]

design     = "readfield_oam"
platform   = "/opt/orfs/flow/platforms/asap7"
macros     = {"fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"}
tech_lef   = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs  = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
cell_gds   = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
macro_lefs = [f"{platform}/lef/{name}.lef" for name in sorted(macros)]
signal_cuts = ("V1", "V2", "V3", "V4", "V5", "V6")


def fail(message):
    sys.exit(f"gds: {message}")


def lef_names(files, keyword):
    names = set()
    for file in files:
        with open(file) as lef:
            names.update(re.findall(rf"^{keyword}\s+(\S+)", lef.read(), re.MULTILINE))
    return names


# ------------------------------------------------------------------------------
# DEF with its LEFs
# ------------------------------------------------------------------------------

# The reader options, layer map included, come from the kit's technology file.
# Its LEF paths count from the DEF's folder, so the LEFs are named here with
# full paths.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, *cell_lefs, *macro_lefs]
lefdef.read_lef_with_def = False
cut_layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"^(V\d) : (\d+)/(\d+)$", lefdef.layer_map.to_string(), re.MULTILINE)
              if name in signal_cuts}
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} holds no design {design}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The LEF gives every cell as an empty ghost cell, which the kit's GDS fills
# when it is read into the same layout by cell name.
library = set(macros)
for file in cell_gds:
    kit = db.Layout()
    kit.read(file)
    library.update(cell.name for cell in kit.each_cell())
    layout.read(file)

# Cells of the kit that the design leaves unused
layout.delete_cells([cell.cell_index() for cell in layout.top_cells() if cell.name != design])

# A cell missing from the LEFs only warns and gets a dummy of unknown size,
# which misplaces every flipped instance once the GDS fills it. The macros
# have no layout in the kit and are written as empty cells of their own name.
used = collections.Counter()
for instance in top.each_inst():
    used[instance.cell_index] += instance.size()
known = lef_names(cell_lefs + macro_lefs, "MACRO")
no_lef = []
no_layout = []
for index in used:
    cell = layout.cell(index)
    if cell.name in library and cell.name not in known:
        no_lef.append(cell.name)
    if cell.name in macros:
        cell.ghost_cell = False
    elif cell.is_empty():
        no_layout.append(cell.name)
if no_lef:
    fail(f"{len(no_lef)} cells are in no LEF: {' '.join(sorted(no_lef)[:10])}")
if no_layout:
    fail(f"{len(no_layout)} cells have no layout: {' '.join(sorted(no_layout)[:10])}")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)

# ------------------------------------------------------------------------------
# Written GDS
# ------------------------------------------------------------------------------

written = db.Layout()
written.read(gds_file)
tops = [cell.name for cell in written.top_cells()]
if tops != [design]:
    fail(f"top cells of {gds_file} are {tops}, not {design}")
top = written.cell(design)

used = collections.Counter()
for instance in top.each_inst():
    used[instance.cell_index] += instance.size()

# Signal wires use the fixed vias of the technology LEF, which the DEF reader
# writes as cells named VIA_ and the via's name. Without the technology LEF
# they are lost with a warning while the grid's generated vias remain.
signal_vias = {f"VIA_{name}" for name in lef_names([tech_lef], "VIA")}
instances = collections.Counter()
shapes = {"signal": collections.Counter(), "all": collections.Counter()}
for name, (number, datatype) in cut_layers.items():
    layer = written.find_layer(number, datatype)
    if layer is None:
        continue
    shapes["all"][name] += top.shapes(layer).size()
    for index, count in used.items():
        cell = written.cell(index)
        if cell.name in library:
            continue
        cuts = sum(1 for _ in cell.begin_shapes_rec(layer)) * count
        shapes["all"][name] += cuts
        if cell.name in signal_vias:
            shapes["signal"][name] += cuts
for index, count in used.items():
    name = written.cell(index).name
    if name in macros:
        instances["macro"] += count
    elif name in library:
        instances["cell"] += count

print(f"gds: {gds_file}")
print(f"gds: {written.cells()} cells, {instances['cell']} cell instances, {instances['macro']} macros")
for name in signal_cuts:
    print(f"gds: {name} {shapes['signal'][name]:>9} signal vias {shapes['all'][name]:>9} via shapes")

if not instances["cell"] or not instances["macro"]:
    fail("no cell or macro instances in the written GDS")
missing = [name for name in signal_cuts if not shapes["signal"][name]]
if missing:
    fail(f"no signal vias on {' '.join(missing)} in the written GDS")
