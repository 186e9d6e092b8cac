# =============================================================================
# fill_image.py : picture of the filled GDS in a window
# =============================================================================

# Run as klayout -zz -r scripts/fill_image.py -rd gds=GDS -rd image=PNG
# -rd box="x1 y1 x2 y2" (um). The router's picture does not draw the metal
# fill, so this one is drawn from the GDS, every layer and datatype shown.
import pya

x1, y1, x2, y2 = (float(value) for value in box.split())
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.add_missing_layers()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
