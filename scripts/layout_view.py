# Picture of a placed or routed DEF with every cell drawn: python layout_view.py X.def X.png WIDTH
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Views
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macros = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x64"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += [platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefdef.lef_files += [platform + f"/lef/{macro}.lef" for macro in macros]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# Drawing
def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, int(width * 0.42))
if not os.path.exists(png_file):
    sys.exit("layout view: no image written")
