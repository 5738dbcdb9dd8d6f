"""Draws a GDS as a PNG picture with the kit's layer colours.

Usage: python layout_picture.py GDS LAYER_PROPERTIES PNG [WIDTH [WINDOW]]
Run it with a Python that has the klayout module. WINDOW is x1,y1,x2,y2 in um:
the picture then shows only that part of the die, where a whole-die picture
is too coarse to show the standard-cell rows and single wires.

So that a reader sees the floorplan (macros, standard-cell rows and the
signal routing), the top power straps are left out and the Metal5 layer,
which holds the macro grid's stripes, is drawn faint. The layers are
chosen by their names in the kit's layer properties; a name in HIDDEN or
FAINT that the properties do not hold stops the script, so that a renamed
layer is not drawn by mistake.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# TopMetal1 and TopMetal2 carry the block's power straps; their vias go with them.
HIDDEN = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
# Metal5 carries the macro grid's stripes and some signal routing.
FAINT = ("Metal5", "Via4")
FAINT_COLOUR = 0xE0E0E0


def layer_name(node):
    """The layer's name in the properties, such as Metal5 for Metal5.drawing."""
    return node.name.split(".")[0] if node.name else ""


def main():
    gds, properties, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    seen = set()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = layer_name(node)
        if name in HIDDEN:
            node.visible = False
            seen.add(name)
        elif name in FAINT:
            node.fill_color = FAINT_COLOUR
            node.frame_color = FAINT_COLOUR
            node.dither_pattern = 3  # sparse dots
            node.width = 0
            seen.add(name)
        view.set_layer_properties(layers, node)
        layers.next()
    missing = sorted(set(HIDDEN + FAINT) - seen)
    if missing:
        sys.exit(f"layer properties hold no layer named {', '.join(missing)}")
    box = view.active_cellview().layout().top_cell().dbbox()
    if len(sys.argv) > 5:
        x1, y1, x2, y2 = (float(v) for v in sys.argv[5].split(","))
        box = db.DBox(x1, y1, x2, y2)
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"wrote {png}, {width} x {height} pixels; "
          f"left out {', '.join(HIDDEN)}; faint {', '.join(FAINT)}")


if __name__ == "__main__":
    main()
