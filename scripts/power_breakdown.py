#!/usr/bin/env python3
"""Power of a sign-off run by class and by unit, from its instance table and netlist."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

# UNITS
# Flat instance names are matched in order and the first match wins. Only '*'
# is special, and it matches any text, dots included. A unit may list the names
# of several releases, and at least one of its patterns must match an instance,
# so a renamed register fails here instead of adding zero.
UNITS = {
    "rhc_stripe": [
        ("bank SRAMs", "g_bank[*].u_bank.u_sram.u_macro"),
        ("bank", "g_bank[*].u_bank.*"),
        ("shot unit", "u_shot_unit.*"),
        ("line buffers", "u_stencil.g_line*"),
        ("stencil lanes", "u_stencil.g_lane*"),
        ("stencil other", "u_stencil.*"),
    ],
    "rhc_top": [
        ("shot buffer SRAMs", "u_shot_buffer.g_macro[*].u_sram.u_macro"),
        ("shot buffer", "u_shot_buffer.*"),
        ("dispatch", "u_dispatch.*"),
        # stage_involved has no cells, because only an assertion reads it
        ("delay line", "u_dose_scale.stage_word[*"),
        ("delay line", "u_dose_scale.stage_valid[*"),
        ("dose scale", "u_dose_scale.*"),
        ("output queue", "u_out_queue.*"),
        ("links", "u_link.*"),
        ("registers", "u_regs.*"),
        ("registers", "u_reg_port.*"),
        ("registers", "u_pll_ctrl.*"),
        ("partitions", "u_stripe0"),
        ("partitions", "u_stripe1"),
        ("partitions", "u_stripe2"),
        ("partitions", "u_stripe3"),
        ("PLL", "u_pll"),
        ("clock tree", "u_core_clock_mux.*"),
    ],
}
# Cells that drive an SRAM count with the logic around it, so that an SRAM unit
# holds its macros alone.
OWNERS = {"bank SRAMs": "bank", "shot buffer SRAMs": "shot buffer"}
CLOCK_TREE = "clock tree"
PORTS = "ports and other"

CLASSES = ["clock network", "register internal", "register output switching", "combinational",
           "SRAM", "hardened blocks", "leakage"]
STANDARD_CELL = "sg13g2_"
SRAM_CELL = "RM_IHPSG13_"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

ATTRIBUTION = ("Cells without hierarchy in their names take the unit of most of the register, macro "
               "and port pins that they reach through other such cells. Clock-network cells go to the "
               "clock tree, and cells that reach ports alone to ports and other.")


class Failure(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self):
        self.directions, self.functions = {}, {}
        self.clock_pins, self.gate_clock_pins = set(), set()
        self.sequential, self.clock_gate = False, False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def through(self):
        """Input pins that carry a clock on to the output."""
        if self.clock_gate:
            return self.gate_clock_pins
        if self.sequential or len(self.outputs()) != 1:
            return set()
        function = self.functions.get(self.outputs()[0], "")
        inputs = self.inputs()
        if len(inputs) == 1 and re.sub(r"[\s()!]", "", function) == inputs[0]:
            return set(inputs)
        selects = {pin for pin in inputs
                   if re.search(rf"!{pin}\b", function) and re.search(rf"(?<![!\w]){pin}\b", function)}
        data = [pin for pin in inputs if pin not in selects]
        if selects and len(data) >= 2:
            return set(data)
        return set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        cell, pin, depth = None, None, 0
        for line in lines:
            text = line.strip()
            if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)):
                cell = cells[match.group(1)] = Cell()
            elif cell and depth == 2 and (match := re.match(r'(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', text)):
                pin = match.group(1)
            elif cell and depth == 2 and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
            elif cell and depth == 2 and text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            elif cell and pin and depth == 3:
                if match := re.match(r'direction\s*:\s*"?(\w+)"?', text):
                    cell.directions[pin] = match.group(1)
                elif match := re.match(r'function\s*:\s*"([^"]*)"', text):
                    cell.functions[pin] = match.group(1)
                elif re.match(r'clock\s*:\s*"?true"?', text):
                    cell.clock_pins.add(pin)
                elif re.match(r'clock_gate_clock_pin\s*:\s*"?true"?', text):
                    cell.gate_clock_pins.add(pin)
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.top, self.ports, self.instances = None, {}, {}
        self.driver, self.sinks = {}, defaultdict(list)
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = [(match.group(1), match.group(2), match.group(3), match.group(4))
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()
        self.connect(cells)

    def fail(self, message):
        raise Failure(f"{self.path}: {message} near token {self.position}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, symbol):
        if self.next()[3] != symbol:
            self.fail(f"expected '{symbol}'")

    def name(self):
        escaped, plain, _, _ = self.next()
        if escaped is None and plain is None:
            self.fail("expected a name")
        return escaped or plain, escaped is None

    def skip_statement(self):
        while self.next()[3] != ";":
            pass

    def net(self):
        """One net of a connection, or None for a constant."""
        escaped, plain, number, symbol = self.next()
        if number is not None:
            return None
        if escaped is None and plain is None:
            self.fail(f"unexpected '{symbol}' in a connection")
        name = escaped or plain
        if self.tokens[self.position][3] == "[":
            self.position += 1
            index = self.next()[2]
            self.expect("]")
            name = f"{name}[{index}]"
        if plain and re.sub(r"\[\d+\]$", "", name) in self.ports:
            return ("port", name)
        return name

    def expression(self):
        if self.tokens[self.position][3] == "{":
            self.position += 1
            nets = []
            while True:
                nets.append(self.net())
                symbol = self.next()[3]
                if symbol == "}":
                    return nets
                if symbol != ",":
                    self.fail("expected ',' or '}'")
        if self.tokens[self.position][3] == ")":
            return []
        return [self.net()]

    def parse(self):
        while self.position < len(self.tokens):
            word, _ = self.name()
            if word == "module":
                if self.top:
                    self.fail("a second module (only flat netlists are read)")
                self.top, _ = self.name()
                self.skip_statement()
            elif word in ("input", "output", "inout"):
                while (token := self.next())[3] != ";":
                    if token[1]:
                        self.ports[token[1]] = word
            elif word == "wire":
                self.skip_statement()
            elif word == "assign":
                self.fail("an assign statement, which this script does not follow")
            elif word == "endmodule":
                return
            else:
                instance, _ = self.name()
                self.expect("(")
                pins = []
                while self.tokens[self.position][3] == ".":
                    self.position += 1
                    pin, _ = self.name()
                    self.expect("(")
                    pins.append((pin, [net for net in self.expression() if net is not None]))
                    self.expect(")")
                    if self.tokens[self.position][3] == ",":
                        self.position += 1
                self.expect(")")
                self.expect(";")
                self.instances[instance] = (word, pins)

    def connect(self, cells):
        for instance, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise Failure(f"{self.path}: no Liberty cell {cell} (instance {instance})")
            for pin, nets in pins:
                direction = cells[cell].directions.get(pin)
                if direction is None:
                    raise Failure(f"{self.path}: cell {cell} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))

    def nets(self, instance, cells, wanted):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins if cells[cell].directions[pin] in wanted for net in nets]


# CLOCK NETWORK
# A cell is in the clock network when a clock reaches the clock pin of a
# register, SRAM or hardened block through it. The walk goes back from those
# pins through buffers, inverters, the clock input of clock gates and the data
# inputs of multiplexers. Buffers and inverters that hang on a clock net
# without reaching such a pin (repeaters to a clock output, dummy loads) are
# added on a second, forward pass.
def clock_network(netlist, cells):
    members, clock_nets, queue = set(), set(), []
    for instance, (cell, pins) in netlist.instances.items():
        if cells[cell].clock_gate:
            continue
        for pin, nets in pins:
            if pin in cells[cell].clock_pins:
                queue.extend(nets)
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None or instance in members:
            continue
        cell, pins = netlist.instances[instance]
        through = cells[cell].through()
        if through:
            members.add(instance)
            queue.extend(net for pin, nets in pins if pin in through for net in nets)

    queue = list(clock_nets)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.sinks.get(net, []):
            cell, pins = netlist.instances[instance]
            if instance in members or pin not in cells[cell].through():
                continue
            if cells[cell].clock_gate or len(cells[cell].inputs()) == 1:
                members.add(instance)
                for output in netlist.nets(instance, cells, ("output",)):
                    if output not in clock_nets:
                        clock_nets.add(output)
                        queue.append(output)
    return members


# INSTANCE TABLE

def read_table(path, blocks):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: the header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: a power is not a number")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path}:{number}: a power is not finite")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        internal, switching, leakage, total = values
        # The power figures are single precision, to about seven digits.
        if abs(internal + switching + leakage - total) > 1e-6 * max(map(abs, values)) + 1e-18:
            raise Failure(f"{path}:{number}: the total is not the sum of its parts")
        rows[fields[0]] = [fields[1], internal, switching, leakage, total]

    # The hardened blocks' rows hold no power of their own, which sign-off adds
    # from each block's own run. The figures given are added in the same way.
    for cell, watts in blocks.items():
        instances = [row for row in rows.values() if row[0] == cell]
        if not instances:
            raise Failure(f"{path}: no instance of {cell}, which --block names")
        for row in instances:
            row[1] += watts
            row[4] += watts
    return rows


# BREAKDOWN

def glob(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + "$")


def breakdown(table_path, netlist_path, cells, blocks):
    rows = read_table(table_path, blocks)
    netlist = Netlist(netlist_path, cells)
    if netlist.top not in UNITS:
        raise Failure(f"{netlist_path}: no unit table for {netlist.top}")

    missing = [name for name, row in rows.items() if name not in netlist.instances and any(row[1:])]
    if missing:
        raise Failure(f"{len(missing)} instances with power are not in {netlist_path}, such as "
                      f"{', '.join(missing[:3])} (take the netlist that sign-off wrote of its own layout)")
    unlisted = [name for name in netlist.instances if name not in rows]
    if unlisted:
        raise Failure(f"{len(unlisted)} instances of {netlist_path} are not in {table_path}, such as "
                      f"{', '.join(unlisted[:3])}")
    clock = clock_network(netlist, cells)
    classes = classify(rows, cells, clock)
    units = attribute(rows, netlist, cells, clock)

    total = math.fsum(row[4] for row in rows.values())
    for label, parts in (("classes", classes), ("units", units)):
        if abs(math.fsum(parts.values()) - total) > 1e-6 * abs(total):
            raise Failure(f"the {label} add up to {math.fsum(parts.values()) * 1e3:.6f} mW, "
                          f"the instance table to {total * 1e3:.6f} mW")
    return netlist.top, classes, units, total


def classify(rows, cells, clock):
    classes = Counter({name: 0.0 for name in CLASSES})
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if name in clock:
            kind = "clock network"
        elif cell.startswith(SRAM_CELL):
            kind = "SRAM"
        elif not cell.startswith(STANDARD_CELL):
            kind = "hardened blocks"
        elif cells[cell].sequential and not cells[cell].clock_gate:
            classes["register internal"] += internal
            classes["register output switching"] += switching
            classes["leakage"] += leakage
            continue
        else:
            kind = "combinational"
        classes[kind] += internal + switching
        classes["leakage"] += leakage
    return classes


def attribute(rows, netlist, cells, clock):
    # Units by name
    patterns = [(unit, pattern, glob(pattern)) for unit, pattern in UNITS[netlist.top]]
    order = list(dict.fromkeys([unit for unit, _, _ in patterns] + [CLOCK_TREE, PORTS]))
    matched, unit_of, loose, outside = Counter(), {}, [], Counter()
    for name, (cell, *_) in rows.items():
        if name not in netlist.instances:
            unit_of[name] = PORTS
            continue
        for unit, pattern, expression in patterns:
            if expression.match(name):
                unit_of[name] = unit
                matched[pattern] += 1
                break
        else:
            if name in clock:
                unit_of[name] = CLOCK_TREE
            elif "." in name:
                outside[name.split(".")[0]] += 1
            elif cells[cell].sequential or not cell.startswith(STANDARD_CELL):
                unit_of[name] = PORTS
            else:
                loose.append(name)
    unused = [unit for unit in dict.fromkeys(unit for unit, _, _ in patterns)
              if not any(matched[pattern] for named, pattern, _ in patterns if named == unit)]
    if unused:
        raise Failure(f"no instance matches the patterns of {', '.join(unused)}")
    if outside:
        raise Failure(f"instances under {', '.join(sorted(outside))} match no unit pattern")

    # Units by connectivity
    # A walk from a cell without hierarchy in its name goes forward through other
    # such cells and stops at the pins of cells that have a unit already. The
    # cell takes the unit of most of those pins, ports aside.
    endpoint_ids, endpoint_units = {}, []

    def endpoint(key, unit):
        if key not in endpoint_ids:
            endpoint_ids[key] = len(endpoint_units)
            endpoint_units.append(unit)
        return endpoint_ids[key]

    fixed, reached, busy = dict(unit_of), {}, set()
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))

    def reach(instance):
        if instance in reached:
            return reached[instance]
        if instance in busy:
            return frozenset()
        busy.add(instance)
        starts = netlist.nets(instance, cells, ("output",))
        if not starts:
            starts = netlist.nets(instance, cells, ("input", "inout"))
        found = set()
        for net in starts:
            if isinstance(net, tuple):
                found.add(endpoint(net, PORTS))
            for sink, pin in netlist.sinks.get(net, []):
                if sink == instance or not netlist.nets(sink, cells, ("output",)):
                    continue
                if sink in fixed:
                    found.add(endpoint((sink, pin), OWNERS.get(fixed[sink], fixed[sink])))
                else:
                    found |= reach(sink)
        busy.discard(instance)
        reached[instance] = frozenset(found)
        return reached[instance]

    for name in loose:
        votes = Counter(endpoint_units[number] for number in reach(name) if endpoint_units[number] != PORTS)
        if votes:
            unit_of[name] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
        else:
            unit_of[name] = PORTS

    units = Counter({unit: 0.0 for unit in order})
    for name, row in rows.items():
        units[unit_of[name]] += row[4]
    return units


# OUTPUT

def list_table(title, heading, rows, compare):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = [heading] + (["Before (mW)", "After (mW)", "Difference (mW)", "Difference (%)"]
                          if compare else ["Power (mW)", "Share (%)"])
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    return "\n".join(lines)


def rows_of(parts, total, old_parts=None, old_total=None):
    rows = []
    names = list(parts) + [name for name in (old_parts or {}) if name not in parts]
    for name in names + ["total"]:
        after = total if name == "total" else parts.get(name, 0.0)
        if old_parts is None:
            rows.append([name, f"{after * 1e3:.3f}", f"{100 * after / total:.1f}" if total else "-"])
            continue
        before = old_total if name == "total" else old_parts.get(name, 0.0)
        difference = round((after - before) * 1e3, 3) or 0.0
        change = f"{round(100 * (after - before) / before, 1) or 0.0:+.1f}" if before else "-"
        rows.append([name, f"{before * 1e3:.3f}", f"{after * 1e3:.3f}", f"{difference:+.3f}", change])
    return rows


def block_power(items, option):
    blocks = {}
    for item in items:
        cell, _, value = item.partition("=")
        try:
            blocks[cell] = float(value) * 1e-3
        except ValueError:
            raise Failure(f"{option} {item} is not CELL=MW")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the level's flat Verilog netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="more Liberty files, for the partition and the PLL at the top")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="power of each instance of a hardened block, from its own run")
    parser.add_argument("--compare", nargs=2, metavar=("OLD_TABLE", "OLD_NETLIST"))
    parser.add_argument("--compare-block", action="append", default=[], metavar="CELL=MW",
                        help="a hardened block's power in the compared run (default: as --block)")
    parser.add_argument("--csv", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
        libraries = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
                     os.path.join(platform, "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")]
        cells = read_liberty(libraries + args.liberty)
        blocks = block_power(args.block, "--block")
        old_blocks = dict(blocks, **block_power(args.compare_block, "--compare-block"))

        top, classes, units, total = breakdown(args.table, args.netlist, cells, blocks)
        old = breakdown(*args.compare, cells, old_blocks) if args.compare else None
    except Failure as error:
        sys.exit(f"power_breakdown: {error}")

    compare = old is not None
    class_rows = rows_of(classes, total, *(old[1], old[3]) if compare else ())
    unit_rows = rows_of(units, total, *(old[2], old[3]) if compare else ())
    source = f"{args.table}" + (f" against {args.compare[0]}" if compare else "")
    print(f"Power of {top} from {source}.")
    if blocks:
        figures = ", ".join(f"{watts * 1e3:.3f} mW for each {cell}" for cell, watts in blocks.items())
        print(f"The hardened blocks' rows are given their own runs' power ({figures}).")
    if compare and old_blocks != blocks:
        figures = ", ".join(f"{watts * 1e3:.3f} mW for each {cell}" for cell, watts in old_blocks.items())
        print(f"In the compared run they are given {figures}.")
    print()
    print(list_table(f"{top} power by class", "Class", class_rows, compare))
    print()
    print(ATTRIBUTION)
    print()
    print(list_table(f"{top} power by unit", "Unit", unit_rows, compare))
    print()
    print(f"Total {total * 1e3:.3f} mW, equal to the sum of the instance table"
          + (" with the hardened blocks' power added." if blocks else "."))

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "name"] + (["before_mw", "after_mw", "difference_mw", "difference_pct"]
                                                 if compare else ["mw", "pct"]))
            for label, rows in (("class", class_rows), ("unit", unit_rows)):
                writer.writerows([label] + row for row in rows)


if __name__ == "__main__":
    main()
