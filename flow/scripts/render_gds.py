"""Renders a GDS file to a PNG picture with the kit's KLayout layer colours, every hierarchy level shown.

Usage: $PYTHON_EXE flow/scripts/render_gds.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH HEIGHT]
"""
import sys

import klayout.lay as lay


def main():
    gds, layers, png = sys.argv[1:4]
    width, height = (int(value) for value in sys.argv[4:6]) if len(sys.argv) > 5 else (1600, 820)
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
