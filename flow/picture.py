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

view = lay.LayoutView()
view.load_layout(f"{results}/{stage}.def", options, True)
view.max_hier()

# Outlines, the M7 reservation, the M9 straps and the pins only.
shown = {"OUTLINE", "M7.BLK", "M9", "M4.PIN", "M5.PIN", "M6.PIN", "M9.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown or properties.name in shown
    layer.next()
view.zoom_fit()
view.save_image(f"{results}/{stage}.png", 900, 1400)
