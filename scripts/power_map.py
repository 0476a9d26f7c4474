#!/usr/bin/env python3
"""Power density of a placed level as a PNG heat map, from a sign-off instance table and the DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Anchors of the colour scale, from no power to the --max figure
ANCHORS = numpy.array([(0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25)])
LEVELS = 48


def fail(message):
    sys.exit(f"power_map: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK", match.group(2), re.M):
                blocks.add(match.group(1))
    return sizes, blocks


def read_def(path, sizes):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    outline = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = [(left, bottom), (left, top), (right, top), (right, bottom)]
    places = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, cell, x, y, orientation in re.findall(pattern, section.group(1), re.M):
        if cell not in sizes:
            fail(f"no LEF size for {cell} ({name})")
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name.replace("\\", "")] = (cell, float(x) / scale, float(y) / scale, width, height)
    return outline, places


def read_power(path):
    power = {}
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"):
        fail(f"{path} is no instance power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read the line")
    return power


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    mixed = ANCHORS[low] + (ANCHORS[low + 1] - ANCHORS[low]) * (position - low)
    return int(mixed[0]) << 16 | int(mixed[1]) << 8 | int(mixed[2])


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("def_file", metavar="def", help="the level's placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (partition, PLL)")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--max", type=float, required=True, help="top of the colour scale in mW/mm2")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--peaks", type=int, default=0, help="name the cells of this many densest tiles")
    args = parser.parse_args()

    sizes, blocks = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                              os.path.join(platform, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")] + args.lef)
    outline, places = read_def(args.def_file, sizes)
    power = read_power(args.table)
    unplaced = [name for name, watts in power.items() if watts and name not in places]
    if unplaced:
        fail(f"{len(unplaced)} instances with power are not placed in {args.def_file}, such as {unplaced[0]}")

    # Bin by overlap area
    left, bottom = min(x for x, _ in outline), min(y for _, y in outline)
    columns = int(numpy.ceil((max(x for x, _ in outline) - left) / args.tile))
    rows = int(numpy.ceil((max(y for _, y in outline) - bottom) / args.tile))
    grid = numpy.zeros((rows, columns))
    for name, watts in power.items():
        if not watts:
            continue
        _, x, y, width, height = places[name]
        x0, y0 = (x - left) / args.tile, (y - bottom) / args.tile
        x1, y1 = x0 + width / args.tile, y0 + height / args.tile
        xs = numpy.clip(numpy.arange(int(x0), int(numpy.ceil(x1))), 0, columns - 1)
        ys = numpy.clip(numpy.arange(int(y0), int(numpy.ceil(y1))), 0, rows - 1)
        share_x = numpy.clip(numpy.minimum(xs + 1, x1) - numpy.maximum(xs, x0), 0, None)
        share_y = numpy.clip(numpy.minimum(ys + 1, y1) - numpy.maximum(ys, y0), 0, None)
        numpy.add.at(grid, numpy.ix_(ys, xs), watts * numpy.outer(share_y, share_x) / (share_x.sum() * share_y.sum()))
    if abs(grid.sum() - sum(power.values())) > 1e-6 * abs(sum(power.values())):
        fail("some power falls outside the die")
    density = grid * 1e3 / (args.tile * args.tile * 1e-6)

    # Densest tiles, with the cells that overlap each, largest first
    order = numpy.argsort(density, axis=None)[::-1][:args.peaks]
    for rank, index in enumerate(order, 1):
        row, column = numpy.unravel_index(index, density.shape)
        x0, y0 = left + column * args.tile, bottom + row * args.tile
        inside = sorted(((watts, name, places[name][0]) for name, watts in power.items() if watts and
                         places[name][1] < x0 + args.tile and places[name][1] + places[name][3] > x0 and
                         places[name][2] < y0 + args.tile and places[name][2] + places[name][4] > y0), reverse=True)
        cells = "; ".join(f"{name} {cell} {watts * 1e3:.4f} mW" for watts, name, cell in inside[:4])
        print(f"peak {rank}: {density[row, column]:.0f} mW/mm2 at ({x0:.0f}, {y0:.0f}) um, {len(inside)} cells: {cells}")

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")
    levels = [layout.layer(index, 0) for index in range(LEVELS)]
    die_layer, macro_layer, text_layer = layout.layer(100, 0), layout.layer(101, 0), layout.layer(102, 0)
    for row, column in zip(*numpy.nonzero(density > 0)):
        level = min(int(density[row, column] / args.max * LEVELS), LEVELS - 1)
        x, y = left + column * args.tile, bottom + row * args.tile
        top.shapes(levels[level]).insert(db.DBox(x, y, x + args.tile, y + args.tile))
    top.shapes(die_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    for cell, x, y, width, height in places.values():
        if cell in blocks:
            top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

    # Colour bar and labels
    span_x, span_y = columns * args.tile, rows * args.tile
    letter = max(span_y / 40, 8.0)
    bar_x, bar_height = left + span_x + 3 * letter, span_y
    for level in range(LEVELS):
        y = bottom + bar_height * level / LEVELS
        top.shapes(levels[level]).insert(db.DBox(bar_x, y, bar_x + 2 * letter, y + bar_height / LEVELS))
    total = sum(power.values()) * 1e3
    labels = [(f"{fraction * args.max:g}", bar_x + 2.5 * letter, bottom + fraction * bar_height - letter / 3)
              for fraction in (0.0, 0.25, 0.5, 0.75, 1.0)]
    labels.append(("mW/mm2", bar_x, bottom - 1.5 * letter))
    labels.append((f"{args.title}   {total:.3f} mW in {args.tile:g} um tiles, peak {density.max():.0f} mW/mm2",
                   left, bottom + span_y + letter))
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
    for layer, shade, pattern, width in [(layer, colour((level + 0.5) / LEVELS), 0, 0) for level, layer in enumerate(levels)] \
            + [(die_layer, 0x000000, 1, 2), (macro_layer, 0x808080, 1, 1), (text_layer, 0x000000, 1, 1)]:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = properties.frame_color = shade
        properties.dither_pattern, properties.width = pattern, width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(top.dbbox().enlarged(2 * letter, 2 * letter))
    height = int(args.width * (top.dbbox().height() + 4 * letter) / (top.dbbox().width() + 4 * letter))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {columns} x {rows} tiles, {total:.3f} mW, peak {density.max():.0f} mW/mm2")


if __name__ == "__main__":
    main()
