# klayout -zz -rd gds=LAYOUT.gds -rd png=PICTURE.png -rd width=1200 -r scripts/flow/gds_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
pixels_wide = int(width)
pixels_high = max(1, int(pixels_wide * box.height() / box.width()))
view.save_image(png, pixels_wide, pixels_high)
