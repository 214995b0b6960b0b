# ==============================================================================
# picture.py -- layout picture of a stage from its DEF
# ==============================================================================

import os
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7/lef"
stage = os.environ.get("PICTURE_STAGE", "8_detail_place")
results = "build/flow"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/asap7_tech_1x_201209.lef",
    f"{platform}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/fakeregfile_128x64.lef",
    f"{platform}/fakeram_256x64.lef",
    f"{platform}/fakeram7_64x256.lef",
    f"{platform}/fakeram_256x128.lef",
]
options.lefdef_config.read_lef_with_def = False

placed = db.Layout()
placed.read(f"{results}/{stage}.def", options)
top = placed.top_cell()

# Summary layout: macros, standard cells, M7 reservation, die
macros = {"fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"}
summary = db.Layout()
summary.dbu = placed.dbu
canvas = summary.create_cell("summary")
die_layer = summary.layer(1, 0)
cell_layer = summary.layer(2, 0)
macro_layer = summary.layer(3, 0)
stripe_layer = summary.layer(4, 0)

canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name in macros:
        canvas.shapes(macro_layer).insert(box)
    elif not instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cell_layer).insert(box)

blockage = placed.find_layer(db.LayerInfo("M7.BLK"))
if blockage is None:
    for index in placed.layer_indexes():
        if placed.get_info(index).name.startswith("M7.BLK"):
            blockage = index
if blockage is not None:
    canvas.shapes(stripe_layer).insert(top.begin_shapes_rec(blockage))

view = lay.LayoutView()
view.show_layout(summary, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [
    (die_layer, 0x000000, 0x000000, 1),
    (cell_layer, 0x7090c0, 0x7090c0, 0),
    (macro_layer, 0x303030, 0x000000, 0),
    (stripe_layer, 0xe0a000, 0xe0a000, 9),
]
for layer_index, fill, frame, pattern in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(f"{results}/{stage}.png", 450, 700)
