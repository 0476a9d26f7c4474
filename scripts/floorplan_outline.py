#!/usr/bin/env python3
"""Outline of a level for the flow's DIE_AREA and CORE_AREA, from its netlist."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def read_sizes(lef_paths):
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.S | re.M)
    for path in lef_paths:
        with open(path) as lef:
            for match in pattern.finditer(lef.read()):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def cell_area(netlist_path, sizes, macro, scan):
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+\\?\S+\s*\(", re.M)
    with open(netlist_path) as netlist:
        text = netlist.read()
    area = 0.0
    for match in instance.finditer(text):
        master = match.group(1)
        # With scan, the flow swaps every flop for its scan twin after the
        # floorplan, so the flops are counted at the twin's size.
        if scan:
            twin = re.sub(r"^sg13g2_(df[a-z]*_\d+)$", r"sg13g2_s\1", master)
            if twin in sizes:
                master = twin
        if master not in sizes:
            sys.exit(f"floorplan_outline: no size for {master}")
        width, height = sizes[master]
        area += width * height
    macros = len(re.findall(rf"^\s*{re.escape(macro)}\s", text, re.M))
    return area, macros


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


# PARTITION
# The core holds two rows of two bank macros, one along its top edge and one
# along its bottom edge, with the logic band between them, or with two banks
# one row along its top edge and the band below it. The width is fixed by
# the macros; the band takes as many rows as the cells need at the target
# utilization, counted as standard-cell area over the core less the macro
# footprints. Prints the die (x0 y0 x1 y1), then the core.
def stripe(args):
    sizes = read_sizes(args.lef)
    macro_width, macro_height = sizes[args.macro]
    area, macros = cell_area(args.netlist, sizes, args.macro, args.scan)
    if macros not in (2, 4):
        sys.exit(f"floorplan_outline: expected 2 or 4 {args.macro}, found {macros}")

    core_width = snap_up(2 * macro_width + args.macro_gap + args.pin_strip, SITE_WIDTH)
    macro_area = macros * macro_width * macro_height
    needed = area * args.growth / (args.utilization / 100.0) + macro_area
    core_height = snap_up(needed / core_width, ROW_HEIGHT)

    margin_x = args.margin_sites * SITE_WIDTH
    margin_y = args.margin_rows * ROW_HEIGHT
    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    print(" ".join(f"{value:.2f}" for value in die + core))


# TOP
# An L-shaped die. One column holds partitions 0 and 1 with the shot buffer
# above them, the spine runs the full height beside it, and the other column
# holds partitions 3 and 2 with the notch above. The notch is at the north-east
# (ne) or north-west (nw) corner. The height follows from the
# partitions and the shot buffer; the spine is as wide as the top's own cells
# need at the target utilization, counted over the spine less the PLL and its
# halo, plus the shot buffer's logic band. Die and core are the same polygon:
# prints its six corners counterclockwise from the origin, twice.
def top(args):
    sizes = read_sizes(args.lef)
    partition_width, partition_height = sizes[args.partition]
    _, macro_height = sizes[args.macro]
    pll_width, pll_height = sizes[args.pll]
    area, _ = cell_area(args.netlist, sizes, args.macro, args.scan)

    notch_y = snap_up(2 * partition_height + args.channel, ROW_HEIGHT)
    height = snap_up(notch_y + args.channel + 2 * macro_height + args.buffer_band, ROW_HEIGHT)
    needed = area * args.growth / (args.utilization / 100.0)
    keep_out = (pll_width + 2 * args.pll_halo) * (pll_height + args.pll_halo)
    spine = snap_up((needed - partition_width * args.buffer_band + keep_out) / height, SITE_WIDTH)
    spine = max(spine, snap_up(pll_width + 2 * args.pll_halo, SITE_WIDTH))

    width = snap_up(2 * partition_width + spine, SITE_WIDTH)
    notch_x = snap_up(partition_width + spine, SITE_WIDTH)
    if args.notch == "ne":
        polygon = (0.0, 0.0, width, 0.0, width, notch_y, notch_x, notch_y, notch_x, height, 0.0, height)
    else:
        # Mirrored about the vertical axis, so the spine keeps its place.
        wall_x = width - notch_x
        polygon = (0.0, 0.0, width, 0.0, width, height, wall_x, height, wall_x, notch_y, 0.0, notch_y)
    print(" ".join(f"{value:.2f}" for value in polygon + polygon))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)

    partition = levels.add_parser("stripe")
    partition.add_argument("--netlist", required=True)
    partition.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    partition.add_argument("--macro", required=True, help="bank macro master")
    partition.add_argument("--utilization", type=float, required=True, help="percent")
    partition.add_argument("--growth", type=float, required=True,
                           help="cell area added by the layout, as a factor")
    partition.add_argument("--macro-gap", type=float, required=True)
    partition.add_argument("--pin-strip", type=float, required=True,
                           help="width of the strip beside the macros along the pin edge")
    partition.add_argument("--margin-sites", type=int, default=6)
    partition.add_argument("--margin-rows", type=int, default=1)
    partition.add_argument("--scan", action="store_true")

    chip = levels.add_parser("top")
    chip.add_argument("--netlist", required=True)
    chip.add_argument("--lef", nargs="+", required=True, help="cell, partition, PLL and macro LEFs")
    chip.add_argument("--partition", required=True, help="partition master")
    chip.add_argument("--macro", required=True, help="shot buffer macro master")
    chip.add_argument("--pll", required=True, help="PLL master")
    chip.add_argument("--pll-halo", type=float, required=True)
    chip.add_argument("--utilization", type=float, required=True, help="percent")
    chip.add_argument("--growth", type=float, required=True,
                      help="cell area added by placement repair, as a factor")
    chip.add_argument("--scan", action="store_true")
    chip.add_argument("--notch", choices=("ne", "nw"), default="ne", help="corner of the notch")
    chip.add_argument("--channel", type=float, required=True,
                      help="channel between partitions, and between partition 1 and the shot buffer")
    chip.add_argument("--buffer-band", type=float, required=True,
                      help="logic band between the two rows of shot buffer macros")

    args = parser.parse_args()
    if args.level == "stripe":
        stripe(args)
    else:
        top(args)


if __name__ == "__main__":
    main()
