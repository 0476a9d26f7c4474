#!/usr/bin/env python3
"""Hold a placed layout (DEF) and its flow settings to the floorplan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The band is a whole number of 3.78 um rows, and one row of the partition is
# about 1.1% of its free area, so rounding the band up moves utilization by up
# to 0.6 points.
UTILIZATION_TOLERANCE = 1.0

MAX_CHANNEL = 50.0
R0, MX, MY = "N", "FS", "FN"


# SETTINGS

def flow_settings(config, names, assignments=()):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + list(assignments) + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        match = re.match(r"^([A-Z_]+): ?(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# LEF

def read_lef(paths):
    masters = {}
    macro = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.S | re.M)
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in macro.finditer(text):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.M)
            if not size:
                continue
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "subclass": (kind.group(2) or "") if kind else "",
            }
    return masters


# DEF

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def def_entries(section):
    return [entry.strip() for entry in re.split(r"^\s*-\s", section, flags=re.M)[1:]]


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale

    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    sections = def_sections(text)

    components = {}
    for entry in def_entries(sections.get("COMPONENTS", "")):
        fields = entry.split()
        name, master = fields[0].replace("\\", ""), fields[1]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for entry in def_entries(sections.get("PINS", "")):
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(float(x) / scale, float(y) / scale) for x, y in places],
        }
    design["pins"] = pins

    blockages = []
    for entry in def_entries(sections.get("BLOCKAGES", "")):
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        kind = "placement" if entry.startswith("PLACEMENT") else "layer"
        layer = re.match(r"LAYER\s+(\w+)", entry)
        for rect in rects:
            blockages.append({
                "kind": kind,
                "layer": layer.group(1) if layer else None,
                "soft": "+ SOFT" in entry or "+ PARTIAL" in entry,
                "component": "+ COMPONENT" in entry,
                "rect": tuple(float(value) / scale for value in rect),
            })
    design["blockages"] = blockages

    special = []
    for entry in def_entries(sections.get("SPECIALNETS", "")):
        net = entry.split()[0]
        for layer, width, body in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*?)(?=\bNEW\b|;|$)", entry, re.S):
            coords = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
            points, last = [], None
            for x, y in coords:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                last = (x, y)
                points.append(last)
            # Special wires end flush with their end points.
            half = float(width) / 2
            for start, end in zip(points, points[1:]):
                across_x = half if start[0] == end[0] else 0.0
                across_y = half if start[1] == end[1] else 0.0
                rect = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                        max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
                special.append({"net": net, "layer": layer,
                                "rect": tuple(value / scale for value in rect)})
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            special.append({"net": net, "layer": layer,
                            "rect": tuple(float(value) / scale for value in (x0, y0, x1, y1))})
    design["special"] = special

    nets = {}
    wired_layers = {}
    wires = {}
    for entry in def_entries(sections.get("NETS", "")):
        name = entry.split()[0].replace("\\", "")
        head = entry.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin)
                      for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wired_layers[name] = set()
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)(.*?)(?=\bNEW\b|;|$)", entry, re.S):
            wired_layers[name].add(layer)
            points, last = [], None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body):
                x = last[0] if x == "*" else float(x) / scale
                y = last[1] if y == "*" else float(y) / scale
                last = (x, y)
                points.append(last)
            for start, end in zip(points or [], (points or [])[1:] or points[:1]):
                wires.setdefault(name, []).append(
                    (layer, (min(start[0], end[0]), min(start[1], end[1]),
                             max(start[0], end[0]), max(start[1], end[1]))))
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    design["wires"] = wires
    return design


# GEOMETRY

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def instances_of(design, master_name):
    return sorted((name for name, component in design["components"].items()
                   if component["master"] == master_name), key=natural_key)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def on_line(value, target, slack=1.0):
    return abs(value - target) <= slack


# A layout with the notch at the north-west is judged as its mirror image about
# the vertical axis, so that one set of checks serves both tops.
MIRRORED_ORIENT = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def mirror_design(design, masters):
    width = bounding_box(design["die"])[2]

    def flip(rect):
        return (width - rect[2], rect[1], width - rect[0], rect[3])

    design["die"] = [(width - x, y) for x, y in design["die"]]
    for component in design["components"].values():
        if component["x"] is None:
            continue
        box = footprint(component, masters)
        component["x"] = width - box[2]
        component["placed_orient"] = component["orient"]
        component["orient"] = MIRRORED_ORIENT.get(component["orient"], component["orient"])
    for pin in design["pins"].values():
        pin["places"] = [(width - x, y) for x, y in pin["places"]]
    for blockage in design["blockages"]:
        blockage["rect"] = flip(blockage["rect"])
    for shape in design["special"]:
        shape["rect"] = flip(shape["rect"])
    for segments in design["wires"].values():
        segments[:] = [(layer, flip(rect)) for layer, rect in segments]


# The partition's bank macros, two where its design description defines
# RHC_TWO_BANKS and four otherwise, as the RTL takes them.
def description_banks(level):
    with open(os.path.join(PROJECT_DIR, "designs", f"{level}.json")) as description:
        defines = json.load(description).get("defines") or {}
    return 2 if str(defines.get("RHC_TWO_BANKS", 0)) == "1" else 4


# REPORT

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# CHECKS COMMON TO BOTH LEVELS

def check_routing_layers(report, design, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    report.check("routing layers", settings["MAX_ROUTING_LAYER"] == top_layer
                 and settings["MIN_ROUTING_LAYER"] == "Metal2",
                 f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']},"
                 f" limit {top_layer}")

    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    ceiling = order.index(top_layer)
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND")
                 and any(order.index(layer) > ceiling for layer in pin["layers"])]
    high_wires = [name for name, layers in design["wired_layers"].items()
                  if any(layer in order and order.index(layer) > ceiling for layer in layers)]
    report.check("signal layers", not high_pins and not high_wires,
                 f"{len(high_pins)} signal pins and {len(high_wires)} signal nets above {top_layer}"
                 + (f" ({', '.join((high_pins + high_wires)[:5])})" if high_pins or high_wires else ""))

    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    grid_pins = [name for name, pin in supply_pins.items() if supply_layer in pin["layers"]]
    report.check("supply pin layer", {"VDD", "VSS"} <= set(grid_pins),
                 f"{', '.join(sorted(grid_pins)) or 'no supply pin'} on {supply_layer}")


def check_unplaced(report, design):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check("placed", not unplaced,
                 f"{len(unplaced)} unplaced instances" + (f" ({', '.join(unplaced[:5])})" if unplaced else ""))


def check_scan(report, design, settings, chains):
    if settings.get("SCAN", "0") != "1":
        print(f"NOTE scan chains: not checked, the flow runs with SCAN={settings.get('SCAN', '0')}")
        return
    components = design["components"]
    flops = {name for name, component in components.items() if re.match(r"sg13g2_s?df", component["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    report.check("scan flops", not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                 + (f" ({', '.join(plain[:5])})" if plain else ""))

    net_of = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                outputs[inst] = net

    # Each chain runs from its start to its end through the scan inputs of
    # flops. Repair may hang the next scan input behind buffers, delay cells,
    # inverter pairs or lockup latches on a flop's output, so the output's
    # whole tree of such cells is searched for it.
    def next_step(net):
        frontier, visited = [(net, 0)], set()
        while frontier:
            current, inversions = frontier.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            loads = design["nets"].get(current, [])
            if end in loads:
                return "end", inversions
            for inst, pin in loads:
                if pin == "SCD" and inst in flops and inst not in seen:
                    return inst, inversions
            for inst, pin in loads:
                master = components.get(inst, {}).get("master", "")
                if (pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master)) or (
                        pin == "D" and master.startswith("sg13g2_dllrq")):
                    frontier.append((outputs.get(inst), inversions + master.startswith("sg13g2_inv")))
        return None, 0

    seen = set()
    problems = []
    for start, end in chains:
        net = net_of.get(start)
        length = 0
        while True:
            step, inversions = next_step(net)
            if step == "end":
                break
            if step is None:
                problems.append(f"{start[1]} breaks after {length} flops")
                break
            if inversions % 2:
                print(f"NOTE scan chain {start[1]} inverts ahead of {step}")
            seen.add(step)
            length += 1
            net = outputs.get(step)
        print(f"NOTE scan chain {start[1]}: {length} flops")
    stitched = len(seen)
    report.check("scan chains", not problems and stitched == len(flops),
                 f"{len(chains)} chains hold {stitched} of {len(flops)} flops"
                 + (f"; {'; '.join(problems[:3])}" if problems else ""))


# PARTITION

def check_outline(report, design, settings):
    numbers = [float(value) for value in settings["DIE_AREA"].split()]
    expected = list(zip(numbers[0::2], numbers[1::2]))
    if len(expected) == 2:
        expected = [expected[0], (expected[1][0], expected[0][1]), expected[1], (expected[0][0], expected[1][1])]
    same = sorted(expected) == sorted((round(x, 2), round(y, 2)) for x, y in design["die"])
    report.check("outline", same, "the layout's die is the configuration's DIE_AREA" if same else
                 f"layout {design['die']} against DIE_AREA {expected}; the layout is stale or from another netlist")
    return same


def check_stripe(report, design, settings, masters, expected):
    die = bounding_box(design["die"])
    core = tuple(float(value) for value in settings["CORE_AREA"].split())

    # Four banks stand in two rows around the band, two in one row above it.
    banks = instances_of(design, settings["SRAM_MASTER"])
    report.check("bank macros", len(banks) == expected,
                 f"{len(banks)} of {settings['SRAM_MASTER']}, where the design description gives {expected}")
    if len(banks) != expected:
        return
    boxes = {name: footprint(design["components"][name], masters) for name in banks}
    upper = [name for name in banks if on_line(boxes[name][3], core[3])]
    lower = [name for name in banks if on_line(boxes[name][1], core[1])]
    report.check("bank rows", len(upper) == 2 and len(lower) == len(banks) - 2,
                 f"{len(upper)} along the core's top edge, {len(lower)} along its bottom edge")
    wrong = [f"{name} {design['components'][name]['orient']}" for name in upper
             if design["components"][name]["orient"] != R0]
    wrong += [f"{name} {design['components'][name]['orient']}" for name in lower
              if design["components"][name]["orient"] != MX]
    report.check("bank orientation", not wrong,
                 "upper row R0 and lower row MX, pins facing the band" + (f"; not so: {', '.join(wrong)}" if wrong else ""))

    band_bottom = max(boxes[name][3] for name in lower) if lower else core[1]
    band_top = min(boxes[name][1] for name in upper) if upper else core[3]

    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check("masters", False, f"no LEF for {component['master']}")
            return
        if master["class"] == "CORE" and master["subclass"] not in ("SPACER", "WELLTAP", "ENDCAP"):
            cell_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / (core_area - macro_area)
    # The placed layout lacks the clock tree, hold buffers and antenna diodes,
    # so it is held to the level's placement figure where one is given.
    target = float(settings.get("PLACED_UTILIZATION") or settings["UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% (cells {cell_area:.0f} um2 over core less macros"
                 f" {core_area - macro_area:.0f} um2), target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    off_side = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x, y in pin["places"]:
            if not on_line(x, die[2]) or not band_bottom <= y <= band_top:
                off_side.append(f"{name} ({x:.1f}, {y:.1f})")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check("pin side", not off_side and signal_pins > 0,
                 f"{signal_pins - len(off_side)} of {signal_pins} signal pins on the east edge within the band"
                 f" {band_bottom:.1f} to {band_top:.1f}" + (f"; off: {', '.join(off_side[:5])}" if off_side else ""))


# TOP

def check_top(report, design, settings, masters):
    if settings.get("NOTCH_CORNER") == "nw":
        mirror_design(design, masters)
        print("NOTE notch at the north-west: the layout is judged mirrored, so west below reads east")
    die = design["die"]
    box = bounding_box(die)
    corners = set(die)
    notch = [(x, y) for x, y in corners if box[0] < x < box[2] and box[1] < y < box[3]]
    report.check("l-shape", len(die) == 6 and len(notch) == 1 and (box[2], box[3]) not in corners,
                 f"{len(die)} corners, inner corner {notch[0] if notch else 'none'},"
                 f" bounding box {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    if len(notch) != 1:
        return
    notch_x, notch_y = notch[0]

    # The shot formatter is built to release 1.5's notch, so it may grow but never shrink.
    notch_width, notch_height = box[2] - notch_x, box[3] - notch_y
    least_width, least_height = float(settings["NOTCH_MIN_WIDTH"]), float(settings["NOTCH_MIN_HEIGHT"])
    report.check("notch size", notch_width >= least_width - 0.005 and notch_height >= least_height - 0.005,
                 f"{notch_width:.2f} x {notch_height:.2f} um, at least {least_width:.2f} x {least_height:.2f} um")

    partitions = instances_of(design, settings["PARTITION_MASTER"])
    report.check("partitions", len(partitions) == 4, f"{len(partitions)} of {settings['PARTITION_MASTER']}")
    if len(partitions) != 4:
        return
    place = {name: footprint(design["components"][name], masters) for name in partitions}
    orient = {name: design["components"][name]["orient"] for name in partitions}
    names = {int(re.search(r"(\d+)$", name).group(1)): name for name in partitions}
    stripe = [place[names[index]] for index in range(4)]
    spine_left, spine_right = stripe[0][2], stripe[3][0]
    arrangement = (
        on_line(stripe[0][0], box[0]) and on_line(stripe[0][1], box[1])
        and on_line(stripe[1][0], box[0]) and stripe[1][1] > stripe[0][3]
        and on_line(stripe[3][2], box[2]) and on_line(stripe[3][1], box[1])
        and on_line(stripe[2][2], box[2]) and stripe[2][1] > stripe[3][3]
        and stripe[2][3] <= notch_y + 0.01 and on_line(spine_right, notch_x)
    )
    report.check("partition places", arrangement,
                 "0 south-west, 1 above it, 3 south-east, 2 above it under the notch, spine "
                 f"{spine_left:.1f} to {spine_right:.1f}")
    expected = {0: R0, 1: R0, 2: MY, 3: MY}
    wrong = [f"{names[index]} {orient[names[index]]}" for index in range(4) if orient[names[index]] != expected[index]]
    report.check("partition orientation", not wrong,
                 "0 and 1 R0, 2 and 3 MY, pin edges facing the spine" + (f"; not so: {', '.join(wrong)}" if wrong else ""))

    cells = [(name, footprint(component, masters)) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE"]
    for label, lower, upper in (("0 and 1", stripe[0], stripe[1]), ("3 and 2", stripe[3], stripe[2])):
        channel = (lower[0], lower[3], lower[2], upper[1])
        width = upper[1] - lower[3]
        inside = [name for name, cell in cells if overlaps(cell, channel)]
        report.check(f"channel {label}", 0 < width <= MAX_CHANNEL and not inside,
                     f"{width:.1f} um (at most {MAX_CHANNEL:.0f}), {len(inside)} cells in it")

    buffers = instances_of(design, settings["SRAM_MASTER"])
    buffer_boxes = {name: footprint(design["components"][name], masters) for name in buffers}
    north_west = all(b[2] <= spine_left + 0.01 and b[1] >= stripe[1][3] for b in buffer_boxes.values())
    top_row = [name for name in buffers if on_line(buffer_boxes[name][3], box[3])]
    wrong = [f"{name} {design['components'][name]['orient']}" for name in buffers
             if design["components"][name]["orient"] != (R0 if name in top_row else MX)]
    report.check("shot buffer macros", len(buffers) == 4 and north_west and len(top_row) == 2 and not wrong,
                 f"{len(buffers)} north-west above partition 1, {len(top_row)} in the top row (R0), rest MX"
                 + (f"; not so: {', '.join(wrong)}" if wrong else ""))

    plls = instances_of(design, settings["PLL_MASTER"])
    if len(plls) != 1:
        report.check("pll", False, f"{len(plls)} of {settings['PLL_MASTER']}")
        return
    pll = design["components"][plls[0]]
    pll_box = footprint(pll, masters)
    # The PLL keeps R0 in both tops, its pins facing north.
    pll_orient = pll.get("placed_orient", pll["orient"])
    report.check("pll place", on_line(pll_box[1], box[1], 0.01) and pll_orient == R0
                 and spine_left <= pll_box[0] and pll_box[2] <= spine_right,
                 f"at ({pll_box[0]:.1f}, {pll_box[1]:.1f}) {pll_orient}, south edge of the spine, pins north")

    halo = float(settings["PLL_HALO"])
    halo_box = (pll_box[0] - halo, pll_box[1], pll_box[2] + halo, pll_box[3] + halo)
    hard = [b for b in design["blockages"] if b["kind"] == "placement" and not b["soft"]]
    placement_ok = any(covers(b["rect"], halo_box) for b in hard)
    in_halo = [name for name, cell in cells if overlaps(cell, halo_box)]
    report.check("pll halo cells", placement_ok and not in_halo,
                 f"hard placement blockage over the {halo:.0f} um halo: {'yes' if placement_ok else 'no'},"
                 f" {len(in_halo)} cells inside")

    signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    sides = {
        "west": (halo_box[0], halo_box[1], pll_box[0], halo_box[3]),
        "east": (pll_box[2], halo_box[1], halo_box[2], halo_box[3]),
        "north": (pll_box[0], pll_box[3], pll_box[2], halo_box[3]),
    }
    layer_blocks = [b for b in design["blockages"] if b["kind"] == "layer"]
    open_sides = []
    for side, rect in sides.items():
        for layer in signal_layers:
            if side == "north" and layer == "Metal2":
                continue
            if not any(b["layer"] == layer and covers(b["rect"], rect) for b in layer_blocks):
                open_sides.append(f"{side} {layer}")
    report.check("pll halo routing", not open_sides,
                 "signal layers closed over the halo, Metal2 open on the north side for the PLL's pins"
                 + (f"; open: {', '.join(open_sides[:6])}" if open_sides else ""))

    pll_nets = {net for net, connections in design["nets"].items()
                if any(inst == plls[0] for inst, _ in connections)}
    intruders = set()
    for net, segments in design["wires"].items():
        for layer, rect in segments:
            if not overlaps(rect, halo_box) and not touches(rect, halo_box):
                continue
            # Only the part of a wire within the halo is judged, since a PLL
            # net's Metal2 wire runs on past the halo's north edge.
            within = (max(rect[0], halo_box[0]), max(rect[1], halo_box[1]),
                      min(rect[2], halo_box[2]), min(rect[3], halo_box[3]))
            inside_north = covers(sides["north"], within) or covers(
                (sides["north"][0], sides["north"][1] - 0.5, sides["north"][2], sides["north"][3]), within)
            if net in pll_nets and layer == "Metal2" and inside_north:
                continue
            if overlaps(rect, halo_box):
                intruders.add(net)
    if design["wires"]:
        report.check("pll halo wires", not intruders,
                     f"{len(intruders)} signal nets wired through the halo other than the PLL's own on Metal2"
                     + (f" ({', '.join(sorted(intruders)[:5])})" if intruders else ""))
    else:
        print("NOTE pll halo wires: the layout has no signal wires yet")

    grid_over = sorted({shape["net"] for shape in design["special"]
                        if shape["net"] not in ("VDDA", "VSSA") and overlaps(shape["rect"], halo_box)})
    report.check("pll keep-out of the grid", not grid_over,
                 "only VDDA and VSSA over the PLL and its halo"
                 + (f"; also {', '.join(grid_over)}" if grid_over else ""))

    analog = {}
    for name in ("VDDA", "VSSA"):
        pin = design["pins"].get(name)
        analog[name] = bool(pin and "TopMetal2" in pin["layers"]
                            and all(on_line(y, box[1], 25.0) and halo_box[0] <= x <= halo_box[2]
                                    for x, y in pin["places"]))
    report.check("analog supply pads", all(analog.values()),
                 ", ".join(f"{name} {'on' if ok else 'not on'} TopMetal2 at the south edge beside the PLL"
                           for name, ok in analog.items()))

    def side_of(x, y):
        if on_line(x, box[0]):
            return "west"
        if on_line(y, box[3]) and x <= notch_x:
            return "north"
        if on_line(x, notch_x) and y >= notch_y:
            return "notch wall"
        if on_line(y, box[1]):
            return "south"
        if on_line(x, box[2]):
            return "east"
        if on_line(y, notch_y):
            return "notch floor"
        return "inside"

    wanted = [
        (r"^(shot_in_|core_clk_out_in$)", "west"),
        (r"^(shot_out_|core_clk_out$)", "notch wall"),
        (r"^(reg_|ref_clk$|core_rst_n$|ref_rst_n$|scan_|test_mode$)", "north"),
    ]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        side = next((edge for pattern, edge in wanted if re.search(pattern, name)), None)
        for x, y in pin["places"]:
            if side is None or side_of(x, y) != side:
                wrong.append(f"{name} on {side_of(x, y)}")
    report.check("pin sides", not wrong and counted > 0,
                 f"{counted - len(wrong)} of {counted} signal pins on their edges (shot input west,"
                 f" with core_clk_out_in, output and core_clk_out on the notch wall, register, clock, reset and test north)"
                 + (f"; off: {', '.join(wrong[:5])}" if wrong else ""))

    core_cells = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                     for component in design["components"].values()
                     if masters[component["master"]]["class"] == "CORE"
                     and masters[component["master"]]["subclass"] not in ("SPACER", "WELLTAP", "ENDCAP"))
    blocks = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(place.values()) + list(buffer_boxes.values()) + [pll_box])
    print(f"NOTE top utilization: {100.0 * core_cells / (polygon_area(die) - blocks):.1f}%"
          f" (cells {core_cells:.0f} um2 over the die less partitions and macros)")


# Every check prints PASS or FAIL with its figure, the last line counts them,
# and any failure exits with 1. Settings come through the flow's own make
# variables; the routing layers are compared with the level's locked limits.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting passed to the flow, such as a variant's NOTCH_CORNER")
    parser.add_argument("--level", help="level whose locked limits apply (default: the design's name)")
    args = parser.parse_args()

    names = ["DESIGN_NAME", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
             "CORE_AREA", "DIE_AREA", "SRAM_MASTER", "SCAN", "UTILIZATION", "PLACED_UTILIZATION", "PARTITION_MASTER", "PLL_MASTER",
             "PLL_HALO", "NOTCH_CORNER", "NOTCH_MIN_WIDTH", "NOTCH_MIN_HEIGHT"]
    settings = flow_settings(args.config, names, args.set)
    level = settings["DESIGN_NAME"]
    with open(os.path.join(PROJECT_DIR, "signoff", f"{args.level or level}.limits.toml"), "rb") as limits_file:
        limits = tomllib.load(limits_file)

    masters = read_lef([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
    design = read_def(args.layout)
    report = Report()

    check_unplaced(report, design)
    check_routing_layers(report, design, settings, limits)
    if not check_outline(report, design, settings):
        pass
    elif level == "rhc_stripe":
        check_stripe(report, design, settings, masters, description_banks(args.level or level))
        check_scan(report, design, settings,
                   [(("PIN", f"scan_in[{i}]"), ("PIN", f"scan_out[{i}]")) for i in range(2)])
    elif level == "rhc_top":
        check_top(report, design, settings, masters)
        # Chains 0 to 7 run inside the partitions, two each; the top's own
        # flops are on chains 8 to 10.
        chains = [(("PIN", f"scan_in[{i}]"), (f"u_stripe{i // 2}", f"scan_in[{i % 2}]")) for i in range(8)]
        chains += [((f"u_stripe{i // 2}", f"scan_out[{i % 2}]"), ("PIN", f"scan_out[{i}]")) for i in range(8)]
        chains += [(("PIN", f"scan_in[{i}]"), ("PIN", f"scan_out[{i}]")) for i in range(8, 11)]
        check_scan(report, design, settings, chains)
    else:
        report.check("level", False, f"no floorplan targets for {level}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
