import os
import sys

import klayout.db as db
import klayout.lay as lay

design, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = os.path.join(pdk, "sg13g2_sram", "lef")
lefs = [os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_1P_")]

# read the DEF with every LEF it needs, or a GDS as it is
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print("wrote %s (%d x %d)" % (image, width, height))
