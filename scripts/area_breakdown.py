#!/usr/bin/env python3
"""Standard-cell area of a routed level by unit and by cell class."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402
import unit_area  # noqa: E402

# CELL CLASSES
# The flow names the cells that it adds, so repair, hold and the forwarded
# clock lines are told apart by name. The clock tree holds every buffer,
# inverter and gate that carries a clock, and the spare groups count apart
# from the classes of their cells.
CLASSES = ["sequential", "combinational", "tie cells", "repair buffers and sizing", "clock gates",
           "clock tree", "root delay chain", "forwarded clock lines", "hold buffers", "spares",
           "antenna diodes"]
REPAIR = re.compile(r"(rebuffer|split|fanout|load_slew|max_cap|wire|remap|clone|input|output)\d")
FORWARDED = re.compile(r"core_clk_out_\w*_(trim|repeater)_\d+$")


def cell_class(name, cell, cells, clock):
    if name.startswith("spare_"):
        return "spares"
    if cell == "sg13g2_antennanp":
        return "antenna diodes"
    if name.startswith("core_clk_root_delay_"):
        return "root delay chain"
    if FORWARDED.match(name):
        return "forwarded clock lines"
    if cells[cell].clock_gate:
        return "clock gates"
    if name in clock:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers and sizing"
    if cells[cell].sequential:
        return "sequential"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    return "combinational"


def table(path, cells, areas):
    netlist = breakdown.Netlist(path, cells)
    rows, unit_of = {}, {}
    for name, (cell, _) in netlist.instances.items():
        if cell not in areas:
            raise breakdown.Failure(f"{path}: no area for cell {cell} of {name}")
        area = areas[cell] if cell.startswith(breakdown.STANDARD_CELL) else 0.0
        rows[name] = (cell, 0.0, 0.0, 0.0, area)
    clock = breakdown.clock_network(netlist, cells)
    units = breakdown.attribute(rows, netlist, cells, clock)
    return netlist, rows, clock, units


def units_by_instance(netlist, rows, cells, clock):
    # The attribution runs once for each class, with the area of other classes'
    # cells set to zero.
    result = {}
    for kind in CLASSES:
        marked = {name: (cell, 0.0, 0.0, 0.0,
                         area if cell.startswith(breakdown.STANDARD_CELL)
                         and cell_class(name, cell, cells, clock) == kind else 0.0)
                  for name, (cell, _, _, _, area) in rows.items()}
        result[kind] = breakdown.attribute(marked, netlist, cells, clock)
    return result


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist that sign-off wrote of the routed layout")
    parser.add_argument("--compare", help="flat netlist of an earlier layout of the same level")
    parser.add_argument("--liberty", action="append", default=[],
                        help="more Liberty files, for the partition and the PLL at the top")
    parser.add_argument("--title", default="", help="run or release named in the tables' titles")
    parser.add_argument("--csv", help="unit by class table as CSV")
    args = parser.parse_args()

    try:
        libraries = unit_area.LIBRARIES + args.liberty
        cells = breakdown.read_liberty(libraries)
        areas = unit_area.cell_areas(libraries)
        netlist, rows, clock, units = table(args.netlist, cells, areas)
        matrix = units_by_instance(netlist, rows, cells, clock)
        old_units = old_matrix = None
        if args.compare:
            old_netlist, old_rows, old_clock, old_units = table(args.compare, cells, areas)
            old_matrix = units_by_instance(old_netlist, old_rows, cells, old_clock)
    except breakdown.Failure as error:
        sys.exit(f"area_breakdown: {error}")

    unit_names = [unit for unit in units if any(matrix[kind][unit] for kind in CLASSES)
                  or (old_units and old_units.get(unit))]
    total = sum(units.values())
    check = sum(sum(matrix[kind].values()) for kind in CLASSES)
    if abs(check - total) > 1e-6 * total:
        sys.exit(f"area_breakdown: classes add up to {check:.1f} um2, units to {total:.1f} um2")

    title = f" ({args.title})" if args.title else ""
    kinds = [kind for kind in CLASSES if any(matrix[kind].values())
             or (old_matrix and any(old_matrix[kind].values()))]
    body = []
    for unit in unit_names + ["total"]:
        values = [sum(matrix[kind][u] for u in unit_names) if unit == "total" else matrix[kind][unit]
                  for kind in kinds]
        body.append([unit] + [f"{value:.0f}" for value in values] + [f"{sum(values):.0f}"])
    print(list_table(f"Standard-cell area of {netlist.top} in um2 by unit and class{title}",
                     ["Unit"] + kinds + ["Total"], body))
    print()

    class_rows = []
    for kind in kinds + ["total"]:
        value = total if kind == "total" else sum(matrix[kind].values())
        row = [kind, f"{value:.0f}", f"{100 * value / total:.1f}"]
        if old_matrix:
            old_total = sum(old_units.values())
            old = old_total if kind == "total" else sum(old_matrix[kind].values())
            row = [kind, f"{old:.0f}", f"{value:.0f}", f"{value - old:+.0f}",
                   f"{100 * (value - old) / old:+.1f}" if old else "-"]
        class_rows.append(row)
    header = (["Class", "Before (um2)", "After (um2)", "Difference (um2)", "Difference (%)"] if old_matrix
              else ["Class", "Area (um2)", "Share (%)"])
    print(list_table(f"Standard-cell area of {netlist.top} by class{title}", header, class_rows))
    print()

    unit_rows = []
    for unit in unit_names + ["total"]:
        value = total if unit == "total" else units[unit]
        row = [unit, f"{value:.0f}", f"{100 * value / total:.1f}"]
        if old_units:
            old_total = sum(old_units.values())
            old = old_total if unit == "total" else old_units.get(unit, 0.0)
            row = [unit, f"{old:.0f}", f"{value:.0f}", f"{value - old:+.0f}",
                   f"{100 * (value - old) / old:+.1f}" if old else "-"]
        unit_rows.append(row)
    header = (["Unit", "Before (um2)", "After (um2)", "Difference (um2)", "Difference (%)"] if old_units
              else ["Unit", "Area (um2)", "Share (%)"])
    print(list_table(f"Standard-cell area of {netlist.top} by unit{title}", header, unit_rows))

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit"] + CLASSES)
            for unit in unit_names:
                writer.writerow([unit] + [f"{matrix[kind][unit]:.2f}" for kind in CLASSES])


if __name__ == "__main__":
    main()
