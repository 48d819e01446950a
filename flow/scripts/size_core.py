import argparse
import json
import math
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Least common multiple of the row height and the M4 pitch, so that SRAMs whose pins are on M4 tracks can
# stand flush with the core edges.
OUTLINE_GRID = 2.16
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_PITCH = 25.0


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def tap_area(width, height, strip_macros, macro_height, macro_halo):
    # Each row segment ends in a tap on both sides, and rows beside the SRAM strips (halo included) are cut by
    # every macro. Segments between macros are short enough to need no inner tap.
    rows = height / ROW_HEIGHT
    strip_rows = min(rows, 2 * (macro_height + macro_halo) / ROW_HEIGHT) if strip_macros else 0
    end_taps = 2 * (rows - strip_rows) + 2 * (strip_macros + 1) * strip_rows
    inner_taps = (rows - strip_rows) * width / (2 * TAP_PITCH)
    return (end_taps + inner_taps) * TAP_AREA


def write_tcl(path, values):
    lines = [f"set {name} {value}" for name, value in values.items()]
    Path(path).write_text("\n".join(lines) + "\n")


def size_partition(args):
    fixed = args.cell_area + args.macro_area

    if args.core_width or args.core_height:
        # A frozen outline: the core keeps its size, and the utilization follows from the netlist. It must stay
        # under the ceiling that the level sets.
        if not (args.core_width and args.core_height):
            sys.exit(f"{args.level}: a frozen outline needs both --core-width and --core-height")
        width, height = args.core_width, args.core_height
        if snap(width, 2 * SITE_WIDTH) != round(width, 3) or snap(height, OUTLINE_GRID) != round(height, 3):
            sys.exit(f"{args.level}: frozen core {width} x {height} um is off the outline grid")
        taps = tap_area(width, height, args.strip_macros, args.macro_height, args.macro_halo)
        utilization = (fixed + taps) / (width * height)
        if utilization > args.max_utilization:
            sys.exit(f"{args.level}: {utilization:.3f} of the frozen core is needed, at most {args.max_utilization}")
    else:
        # The tap area depends on the outline, so settle the two together. The height goes on its coarse grid
        # first and the width takes up the difference.
        width = height = 0.0
        taps = 0.0
        for _ in range(20):
            core_area = (fixed + taps) / args.utilization
            height = snap(math.sqrt(core_area / args.aspect), OUTLINE_GRID)
            width = snap(core_area / height, 2 * SITE_WIDTH)
            taps = tap_area(width, height, args.strip_macros, args.macro_height, args.macro_halo)
        utilization = args.utilization

    if height < args.min_height:
        sys.exit(f"{args.level}: core height {height} um is below {args.min_height} um; raise the aspect ratio")
    if width < args.min_width:
        sys.exit(f"{args.level}: core width {width} um is below {args.min_width} um; lower the aspect ratio")

    margin = args.margin
    values = {
        "core_width": width,
        "core_height": height,
        "core_margin": margin,
        "die_width": round(width + 2 * margin, 3),
        "die_height": round(height + 2 * margin, 3),
        "planned_utilization": round(utilization, 4),
        "estimated_tap_area": round(taps, 1),
    }
    return values


def size_top(args):
    cells = json.loads(Path(args.cells).read_text())
    row = json.loads(Path(args.row).read_text())
    cache = json.loads(Path(args.cache).read_text())
    channel = args.channel
    margin = args.margin

    # The rows stand two across and two high in the west, with channels (die edge to block) along the west,
    # north and south edges, between the rows and between the rows and the east column. The height snaps down, so
    # the channels come out at or under their limit.
    height = snap_down(3 * channel + 2 * row["die_height"], OUTLINE_GRID)
    channel = round((height - 2 * row["die_height"]) / 3, 3)
    width = snap(2 * height, 2 * SITE_WIDTH)
    east_width = width - margin - 3 * channel - 2 * row["die_width"]
    if east_width < cache["die_width"]:
        sys.exit(f"hhm_top: the east column is {east_width:.1f} um wide, the cache {cache['die_width']} um")

    # The cache stands in the middle of the east column, and the gaps on both sides of it are channels too.
    cache_gap = (width - 2 * channel - 2 * row["die_width"] - cache["die_width"]) / 2
    if cache_gap > args.channel:
        sys.exit(f"hhm_top: the cache leaves {cache_gap:.2f} um on each side (channels at most {args.channel} um)")

    # The top's own logic goes south-east, under the cache, which stands below the north channel.
    logic_height = height - channel - cache["die_height"] - margin
    logic_area = east_width * logic_height
    needed = cells["cell_area_um2"] / args.logic_density
    if logic_area < needed:
        sys.exit(f"hhm_top: {logic_area:.0f} um2 south-east for {needed:.0f} um2 of own logic")

    return {
        "core_width": round(width - 2 * margin, 3),
        "core_height": round(height - 2 * margin, 3),
        "core_margin": margin,
        "die_width": width,
        "die_height": height,
        "channel": channel,
        "row_width": row["die_width"],
        "row_height": row["die_height"],
        "cache_width": cache["die_width"],
        "cache_height": cache["die_height"],
        "east_width": round(east_width, 3),
        "cache_gap": round(cache_gap, 3),
        "logic_area": round(logic_area, 1),
        "logic_density": round(cells["cell_area_um2"] / logic_area, 3),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", help="cell counts of the synthesised netlist")
    parser.add_argument("--margin", type=float, default=OUTLINE_GRID)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    partition = parser.add_argument_group("partition")
    partition.add_argument("--cell-area", type=float, help="standard-cell area of the netlist, um2")
    partition.add_argument("--macro-area", type=float, help="macro area of the netlist, um2")
    partition.add_argument("--utilization", type=float)
    partition.add_argument("--aspect", type=float, help="core width over height")
    partition.add_argument("--strip-macros", type=int, default=0, help="macros in each edge strip")
    partition.add_argument("--macro-height", type=float, default=0.0)
    partition.add_argument("--macro-halo", type=float, default=0.0, help="row keep-out above and below a macro")
    partition.add_argument("--min-width", type=float, default=0.0)
    partition.add_argument("--min-height", type=float, default=0.0)
    partition.add_argument("--core-width", type=float, default=0.0, help="frozen core width, um")
    partition.add_argument("--core-height", type=float, default=0.0, help="frozen core height, um")
    partition.add_argument("--max-utilization", type=float, default=0.6, help="ceiling with a frozen core")
    top = parser.add_argument_group("top")
    top.add_argument("--row")
    top.add_argument("--cache")
    top.add_argument("--channel", type=float, default=12.0)
    top.add_argument("--logic-density", type=float, default=0.5)
    args = parser.parse_args()

    values = size_top(args) if args.row else size_partition(args)
    values = {"level": args.level, **values}
    write_tcl(args.tcl, {name: value for name, value in values.items() if name != "level"})
    Path(args.json).write_text(json.dumps(values, indent=2) + "\n")
    print(json.dumps(values))


if __name__ == "__main__":
    main()
