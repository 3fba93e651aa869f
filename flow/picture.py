import os
import sys
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
layout_def, picture = sys.argv[1], sys.argv[2]

# LEF AND DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")] + [
    f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
lefdef.produce_cell_outlines = True
lefdef.produce_routing = False

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 560)
