# ============================================================================
# layout_picture.py
# PNG picture of a GDS (klayout -zz)
# ============================================================================

import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(os.environ.get("PICTURE_SIZE", "600"))
view.save_image(os.environ["PICTURE_PNG"], size, size)
