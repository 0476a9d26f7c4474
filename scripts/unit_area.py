#!/usr/bin/env python3
"""Standard-cell area of a level's netlist by unit, beside another layout's."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
LIBRARIES = [os.path.join(PLATFORM, "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(PLATFORM, "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")]


def cell_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                cell = match.group(1)
            elif cell and cell not in areas and (match := re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)):
                areas[cell] = float(match.group(1))
    return areas


# Macros and hardened blocks are left out, so that each unit holds the standard
# cells that synthesis and repair sized. Units follow the power breakdown's, and
# cells without hierarchy in their names are given a unit the same way.
def area_by_unit(path, cells, areas):
    netlist = breakdown.Netlist(path, cells)
    rows = {}
    for name, (cell, _) in netlist.instances.items():
        if cell not in areas:
            raise breakdown.Failure(f"{path}: no area for cell {cell} of {name}")
        area = areas[cell] if cell.startswith(breakdown.STANDARD_CELL) else 0.0
        rows[name] = (cell, 0.0, 0.0, 0.0, area)
    clock = breakdown.clock_network(netlist, cells)
    return netlist.top, breakdown.attribute(rows, netlist, cells, clock)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the layout")
    parser.add_argument("--compare", required=True, help="flat netlist of the layout compared against")
    parser.add_argument("--liberty", action="append", default=[],
                        help="more Liberty files, for the partition and the PLL at the top")
    args = parser.parse_args()

    try:
        libraries = LIBRARIES + args.liberty
        cells = breakdown.read_liberty(libraries)
        areas = cell_areas(libraries)
        top, new = area_by_unit(args.netlist, cells, areas)
        _, old = area_by_unit(args.compare, cells, areas)
    except breakdown.Failure as error:
        sys.exit(f"unit_area: {error}")

    print(f"Standard-cell area of {top} in um2: {args.netlist} against {args.compare}")
    print(f"{'unit':24s} {'compared':>12s} {'this':>12s} {'change':>10s}")
    for unit in new:
        if old[unit] or new[unit]:
            print(f"{unit:24s} {old[unit]:12.1f} {new[unit]:12.1f} {new[unit] - old[unit]:+10.1f}")
    total_old, total_new = sum(old.values()), sum(new.values())
    print(f"{'total':24s} {total_old:12.1f} {total_new:12.1f} {total_new - total_old:+10.1f}")


if __name__ == "__main__":
    main()
