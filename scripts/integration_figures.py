#!/usr/bin/env python3
"""Print the top's layout figures that the integration notes give, from its final DEF.

Outline corners and area, the placement of the partitions and the PLL, the
pin groups (edge, layer, pin size and range of pin centres) and the supply
straps on the top metal. It reads the DEF alone and fails on a section that
it cannot find or a pin that no group takes.
"""
import argparse
import fnmatch
import re
import sys

# Pin groups of the integration notes, by port name patterns.
GROUPS = [
    ("shot_in_*, core_clk_out_in", ["shot_in_*", "core_clk_out_in"]),
    ("shot_out_*, core_clk_out", ["shot_out_*", "core_clk_out"]),
    ("reg_*, clocks, resets, test", ["reg_*", "ref_clk", "core_rst_n", "ref_rst_n", "scan_*", "test_mode"]),
    ("VDDA, VSSA", ["VDDA", "VSSA"]),
]
SUPPLY_LAYER = "TopMetal2"


class Failure(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"no {name} section")
    return match.group(1)


def parse(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise Failure("no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    blocks = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (u_stripe\d|u_pll) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                                 section(text, "COMPONENTS"), re.M):
        blocks[name] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for entry in section(text, "PINS").split("\n    - ")[1:] if section(text, "PINS").startswith("    - ") else \
            ("\n" + section(text, "PINS")).split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not layers:
            raise Failure(f"pin {name} has no placement or shape")
        pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale,
                      [(layer, (int(x1) - int(x0)) / scale, (int(y1) - int(y0)) / scale,
                        (int(x0) + int(x1)) / 2 / scale, (int(y0) + int(y1)) / 2 / scale)
                       for layer, x0, y0, x1, y1 in layers])

    straps = {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        for width, x0, y0, x1, y1 in re.findall(
                rf"{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if y0 == y1:
                straps.setdefault(net, []).append((int(width) / scale, int(y0) / scale, int(x0) / scale, int(x1) / scale))
    return points, blocks, pins, straps


def edge_of(x, y, points):
    """The outline edge on which (x, y) lies, by the nearest axis-parallel segment."""
    best = None
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx:
            gap = abs(x - ax) if min(ay, by) <= y <= max(ay, by) else float("inf")
        else:
            gap = abs(y - ay) if min(ax, bx) <= x <= max(ax, bx) else float("inf")
        if best is None or gap < best[0]:
            best = (gap, (ax, ay, bx, by))
    ax, ay, bx, by = best[1]
    xs = [px for px, _ in points]
    ys = [py for _, py in points]
    if ax == bx:
        return "west" if ax == min(xs) else "east" if ax == max(xs) else f"wall x = {ax:,.2f}"
    return "south" if ay == min(ys) else "north" if ay == max(ys) else f"ledge y = {ay:,.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the top's final DEF")
    args = parser.parse_args()
    try:
        points, blocks, pins, straps = parse(args.def_file)
    except (Failure, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)

    print("Outline corners (um):")
    for x, y in points:
        print(f"  {x:>10,.2f} {y:>10,.2f}")
    area = abs(sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]))) / 2
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"Bounding box {max(xs) - min(xs):,.2f} x {max(ys) - min(ys):,.2f} um, outline area {area:,.0f} um2")

    print("Blocks:")
    for name in sorted(blocks):
        master, x, y, orient = blocks[name]
        print(f"  {name} ({master}) at ({x:,.2f}, {y:,.2f}) {orient}")

    status = 0
    taken = set()
    print("Pin groups (ranges of pin centres):")
    for label, patterns in GROUPS:
        names = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns))
        if not names:
            print(f"FAIL no pin for {label}", file=sys.stderr)
            status = 1
            continue
        taken.update(names)
        shapes = [(name, pins[name][0], pins[name][1], pins[name][2][0]) for name in names]
        edges = sorted({edge_of(x, y, points) for _, x, y, _ in shapes})
        layers = sorted({shape[0] for _, _, _, shape in shapes})
        sizes = sorted({f"{shape[1]:.2f} x {shape[2]:.2f}" for _, _, _, shape in shapes})
        xs = [x + shape[3] for _, x, _, shape in shapes]
        ys = [y + shape[4] for _, _, y, shape in shapes]
        along = "y" if any(e in ("west", "east") or e.startswith("wall") for e in edges) else "x"
        values = sorted(ys if along == "y" else xs)
        gaps = [b - a for a, b in zip(values, values[1:])]
        print(f"  {label}: {len(names)} pins, {', '.join(edges)}, {', '.join(layers)}, {', '.join(sizes)} um, "
              f"{along} {values[0]:,.2f} to {values[-1]:,.2f}" + (f", at least {min(gaps):.2f} apart" if gaps else ""))
    left = sorted(name for name in pins if name not in taken and name not in straps)
    if left:
        print(f"FAIL pins in no group: {', '.join(left)}", file=sys.stderr)
        status = 1

    print(f"Supply straps on {SUPPLY_LAYER}:")
    for net in sorted(straps):
        rows = straps[net]
        centres = sorted({y for _, y, _, _ in rows})
        widths = sorted({w for w, _, _, _ in rows})
        pitch = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        print(f"  {net}: {len(centres)} straps, {', '.join(f'{w:.1f}' for w in widths)} um wide, centres y "
              f"{centres[0]:,.2f} to {centres[-1]:,.2f}, pitch {', '.join(f'{p:g}' for p in pitch[:3])} um"
              f"{' and others' if len(pitch) > 3 else ''}")
    if not straps:
        print(f"FAIL no supply strap on {SUPPLY_LAYER}", file=sys.stderr)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
