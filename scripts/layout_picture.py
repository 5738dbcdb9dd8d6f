"""Draws a GDS as a PNG picture with the kit's layer colours.

Usage: python layout_picture.py GDS LAYER_PROPERTIES PNG [WIDTH]
Run it with a Python that has the klayout module.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, properties, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"wrote {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
