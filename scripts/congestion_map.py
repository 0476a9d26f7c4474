#!/usr/bin/env python3
"""Global routing overflow of a level over its placed cells, as a PNG, from the router's congestion report and the DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from power_map import fail, read, read_def, read_lef

# Overflow shades, from one track short to the --max figure
SHADES = [0xffc8c8, 0xff9090, 0xff5050, 0xe00000, 0x900000]

# Cells drawn apart from the rest, by instance name
MARKED = [
    ("port buffers", r"^input\d+$|^output\d+$", 0xc000c0),
    ("clock buffers", r"^clkbuf_|^clkload", 0x0060ff),
]


def read_regions(path):
    text = read(path)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    regions = []
    for name, corners in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section.group(1) if section else "", re.M):
        values = [float(value) / scale for value in re.findall(r"-?\d+", corners)]
        for index in range(0, len(values), 4):
            regions.append((name, *values[index:index + 4]))
    return regions


def read_overflow(path):
    pattern = (r"violation type: (\w+) congestion\s+srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for direction, _, _, overflow, *box in re.findall(pattern, read(path)):
        edges.append((direction, int(overflow), *map(float, box)))
    return edges


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("def_file", metavar="def", help="the level's placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (partition, PLL)")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="area to draw, in um")
    parser.add_argument("--max", type=int, default=5, help="overflow in tracks drawn darkest")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                              os.path.join(platform, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")] + args.lef)
    outline, places = read_def(args.def_file, sizes)
    regions = read_regions(args.def_file)
    edges = read_overflow(args.report)
    if args.window:
        window = db.DBox(*args.window)
    else:
        window = db.DBox(min(x for x, _ in outline), min(y for _, y in outline),
                         max(x for x, _ in outline), max(y for _, y in outline))

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")
    cell_layer, macro_layer, region_layer = layout.layer(1, 0), layout.layer(2, 0), layout.layer(3, 0)
    die_layer, text_layer = layout.layer(4, 0), layout.layer(5, 0)
    marked_layers = [layout.layer(10 + index, 0) for index in range(len(MARKED))]
    shade_layers = [layout.layer(20 + index, 0) for index in range(len(SHADES))]
    counts = [0] * len(MARKED)
    for name, (cell, x, y, width, height) in places.items():
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        if cell in blocks:
            top.shapes(macro_layer).insert(box & window)
            continue
        if re.search(r"fill|tap|decap", cell):
            continue
        layer = cell_layer
        for index, (_, pattern, _) in enumerate(MARKED):
            if re.search(pattern, name):
                layer = marked_layers[index]
                counts[index] += 1
                break
        top.shapes(layer).insert(box)
    for _, *corners in regions:
        box = db.DBox(*corners)
        if box.overlaps(window):
            top.shapes(region_layer).insert(box & window)
    top.shapes(die_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    drawn = 0
    total = {"Horizontal": 0, "Vertical": 0}
    for direction, overflow, *box in edges:
        total[direction] += overflow
        gcell = db.DBox(*box)
        if gcell.overlaps(window):
            drawn += overflow
            top.shapes(shade_layers[min(overflow, args.max) * len(SHADES) // (args.max + 1)]).insert(gcell)

    # Labels
    letter = max(window.height() / 30, 4.0)
    labels = [(f"{args.title}   overflow {total['Horizontal']} horizontal, {total['Vertical']} vertical tracks, "
               f"{drawn} in view", window.left, window.top + letter)]
    key = "   ".join(f"{label} ({count})" for (label, _, _), count in zip(MARKED, counts))
    labels.append((f"red: gcells with overflow, darker to {args.max} tracks   {key}   green: regions",
                   window.left, window.bottom - 2 * letter))
    for text, x, y in labels:
        top.shapes(text_layer).insert(db.DText(text, x, y))

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(cell_layer, 0xb0b0b0, 0, 0), (macro_layer, 0xd8e4f0, 0, 1)] \
        + [(layer, shade, 0, 0) for layer, shade in zip(shade_layers, SHADES)] \
        + [(layer, shade, 0, 0) for layer, (_, _, shade) in zip(marked_layers, MARKED)] \
        + [(region_layer, 0x00a000, 1, 2), (die_layer, 0x000000, 1, 2), (text_layer, 0x000000, 1, 1)]
    for layer, shade, pattern, width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = properties.frame_color = shade
        properties.dither_pattern, properties.width = pattern, width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    framed = window.enlarged(letter, 3 * letter)
    view.zoom_box(framed)
    view.save_image(args.output, args.width, int(args.width * framed.height() / framed.width()))
    print(f"{args.output}: overflow {total['Horizontal']} horizontal and {total['Vertical']} vertical tracks, "
          f"{drawn} in the window")


if __name__ == "__main__":
    sys.exit(main())
