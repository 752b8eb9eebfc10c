# EVD layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, picture = sys.argv[1], sys.argv[2]

# Read the DEF with its LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef")]
config.macro_resolution_mode = 1
config.produce_via_geometry = False
config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
print("PICTURE writing", picture)
view.save_image(picture, 900, 1300)
