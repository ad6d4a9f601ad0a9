# =============================================================================
# gds_picture.py : PNG picture of a level's GDS
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Width follows the die's aspect ratio
box = view.active_cellview().cell.bbox()
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(picture, width, height)
print(f"picture: {picture} {width} x {height}")
