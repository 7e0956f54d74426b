import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
results = os.environ["FLOW_RESULTS"]
reports = os.environ["FLOW_REPORTS"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(sram_lef, name) for name in
                     ("RM_IHPSG13_1P_256x32_c2_bm_bist.lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
config.macro_resolution_mode = 1
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ.get("IMAGE_DEF", os.path.join(results, "3_4_detail_place.def")), options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#808080")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
image = os.environ.get("IMAGE_OUT", os.path.join(reports, "placed.png"))
size = int(os.environ.get("IMAGE_SIZE", "2000"))
view.save_image(image, size, size)
