import argparse
import csv

import klayout.db as db
import klayout.lay as lay

from picture import macro_sizes, read_def

# Routing usage of a global route cell in percent, upper bound of each band and its colour
BANDS = [
    (50.0, 0xFFD9EAF7),
    (70.0, 0xFF8FC1E3),
    (85.0, 0xFFF2C14E),
    (100.0, 0xFFE4572E),
    (float("inf"), 0xFF7B0000),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="heat map of the global route, x0,y0,x1,y1,value in um and %%")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die and macros")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="master drawn over the map as a dark box")
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=800, help="longer side of the picture in pixels")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("TOP")
    die_layer = layout.layer(db.LayerInfo("DIE"))
    top.shapes(die_layer).insert(db.Box(*die))
    band_layers = [layout.layer(db.LayerInfo(f"BAND{index}")) for index in range(len(BANDS))]

    with open(args.map) as file:
        rows = list(csv.reader(file))
    if len(rows) < 2 or not rows[0][0].startswith("x0"):
        raise SystemExit(f"{args.map}: no congestion map")
    worst = 0.0
    for row in rows[1:]:
        x0, y0, x1, y1, value = (float(field) for field in row[:5])
        worst = max(worst, value)
        band = next(index for index, (limit, _) in enumerate(BANDS) if value <= limit)
        box = db.Box(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
        top.shapes(band_layers[band]).insert(box)

    # Macros block the lower layers, so the map reads full over them. They are drawn over it instead.
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    for master, x, y, orientation in components:
        if master in args.macro:
            width, height = (round(size * units) for size in sizes[master])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.add_missing_layers()
    colours = {"DIE": 0xFF000000, "MACRO": 0xFF505050}
    colours.update({f"BAND{index}": colour for index, (_, colour) in enumerate(BANDS)})
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        name = properties.source.split("@")[0]
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "DIE" else 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    scale = args.size / max(box.width(), box.height())
    view.save_image(args.png, max(int(box.width() * scale), 100), max(int(box.height() * scale), 100))
    print(f"{args.png}: {len(rows) - 1} cells, worst usage {worst:.1f}%")


if __name__ == "__main__":
    main()
