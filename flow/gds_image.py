# ===========================================================================
# gds_image.py : picture of the routed GDS
# ===========================================================================

import sys

import klayout.lay as lay

gds, picture = sys.argv[1:3]

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, 2000, 420)
