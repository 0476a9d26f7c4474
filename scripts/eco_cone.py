#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, written as ECO edits."""
import argparse
import collections
import itertools
import random
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


# LIBERTY

def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions, sequential, functions = {}, set(), {}
    for path in paths:
        cell, pin, depth, cell_depth = None, None, 0, None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell, cell_depth = match.group(1), depth
                directions[cell] = {}
            elif cell and re.match(r'(ff|latch|statetable)\s*\(', stripped):
                sequential.add(cell)
            elif cell and (match := re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', stripped)):
                pin = match.group(1)
            elif cell and pin and (match := re.match(r'direction\s*:\s*"?(\w+)"?', stripped)):
                directions[cell][pin] = match.group(1)
            elif cell and pin and (match := re.match(r'function\s*:\s*"([^"]*)"', stripped)):
                functions[(cell, pin)] = match.group(1)
            depth += line.count("{") - line.count("}")
            if cell and depth <= cell_depth:
                cell, pin = None, None
    return directions, sequential, functions


def swaps(function, pins):
    """Orders of the input pins under which a Liberty function stays the same."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(pin)}\b", f"v['{pin}']", expression)

    def table(order):
        rows = []
        for bits in itertools.product((False, True), repeat=len(pins)):
            values = dict(zip(order, bits))
            rows.append(bool(eval(expression, {}, {"v": values})))
        return rows

    reference = table(pins)
    return [order for order in itertools.permutations(pins) if table(order) == reference]


WIDTH = 4096
EXHAUSTIVE_LIMIT = 22


def evaluate(function, values, width):
    """A Liberty function over bit vectors of width patterns."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(values, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(pin)}\b", f"v['{pin}']", expression)
    return eval(expression, {}, {"v": values}) & ((1 << width) - 1)


class Cones:
    """Values and supports of the nets behind some nets, through combinational cells."""

    def __init__(self, instances, drivers, directions, sequential, functions):
        self.instances, self.drivers = instances, drivers
        self.directions, self.sequential, self.functions = directions, sequential, functions
        self.supports = {}

    def gate(self, net):
        """The driving cell and its function's inputs, or None where the cone starts."""
        if net not in self.drivers:
            raise Failure(f"net {net} has no driver")
        name, pin = self.drivers[net]
        master, pins = self.instances[name]
        if master in self.sequential or master not in self.directions or (master, pin) not in self.functions:
            return None
        inputs = {input_pin: net_name(source) for input_pin, source in pins.items()
                  if self.directions[master].get(input_pin) == "input"}
        return self.functions[(master, pin)], inputs

    def support(self, net):
        if net not in self.supports:
            gate = self.gate(net)
            self.supports[net] = frozenset([net]) if gate is None else \
                frozenset().union(*(self.support(source) for source in gate[1].values()))
        return self.supports[net]

    def values(self, nets, leaves, width):
        """Values of nets on patterns, from the values of their leaves."""
        values = {}

        def value(net):
            if net not in values:
                gate = self.gate(net)
                if gate is None:
                    values[net] = leaves[net]
                else:
                    inputs = {pin: value(source) for pin, source in gate[1].items()}
                    values[net] = evaluate(gate[0], inputs, width)
            return values[net]

        for net in nets:
            value(net)
        return values


def exhaustive_patterns(count):
    """The columns of a full truth table of count inputs, as bit vectors."""
    patterns = []
    for index in range(count):
        block = 1 << index
        period = ((1 << block) - 1) << block
        pattern = 0
        for start in range(0, 1 << count, 2 * block):
            pattern |= period << start
        patterns.append(pattern)
    return patterns

# NETLIST

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    """Ports, aliases and cell instances of one flat module."""
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise Failure(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    inputs, outputs, aliases, instances = set(), set(), {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = re.sub(r"^(input|output)\s*(\[\d+:\d+\])?", "", statement).replace(",", " ").split()
            for name in names:
                bits = [f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)] \
                    if width else [name]
                (inputs if words[0] == "input" else outputs).update(bits)
        elif words[0] == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            aliases[net_name(left)] = net_name(right)
        elif words[0] in ("wire", "module") or statement.startswith("("):
            continue
        else:
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = net.strip()
            instances[name] = (master, pins)
    return inputs, outputs, aliases, instances


CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def drivers_of(instances, directions):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output" and not net.startswith("{"):
                drivers[net_name(net)] = (name, pin)
    return drivers


def family(master):
    """A cell's function, whatever its drive strength."""
    return re.sub(r"_\d+$", "", master)


# CONES

def cones(instances, inputs, aliases, directions, sequential, targets):
    """Cells of the targets' D cones, inputs first, and the nets where the cones start."""
    drivers = drivers_of(instances, directions)
    cells, boundary, order = {}, {}, []

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def visit(net, target):
        net = resolve(net)
        if CONSTANT.match(net):
            raise Failure(f"a cone reads the constant {net}, which the edit cannot carry")
        if net in inputs:
            raise Failure(f"a cone reads the port {net}, which the edit cannot carry")
        if net not in drivers:
            raise Failure(f"net {net} has no driver")
        name, pin = drivers[net]
        master = instances[name][0]
        if master in sequential or master not in directions:
            boundary[net] = (name, pin)
            return net
        if name in cells:
            cells[name]["targets"].add(target)
            return net
        cells[name] = {"master": master, "targets": {target}, "inputs": {}, "output": None}
        for pin_name, pin_net in instances[name][1].items():
            direction = directions[master].get(pin_name)
            if direction == "input":
                cells[name]["inputs"][pin_name] = visit(net_name(pin_net), target)
            elif direction == "output":
                cells[name]["output"] = (pin_name, net_name(pin_net))
        order.append(name)
        return net

    d_nets = {}
    for target in targets:
        master, pins = instances[target]
        if master not in sequential or "D" not in pins:
            raise Failure(f"{target} is no register with a D pin")
        d_nets[target] = visit(net_name(pins["D"]), target)
    return cells, boundary, order, d_nets


# MATCHING AGAINST THE LAYOUT
# A cone cell is kept from the layout where a cell of the same function reads
# the same nets, pin by pin; buffers that repair put in between count as wire.

class Layout:
    def __init__(self, instances, directions, sequential):
        self.instances = instances
        self.drivers = drivers_of(instances, directions)
        self.loads = defaultdict(list)
        self.index = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "input":
                    self.loads[net_name(net)].append((name, pin))
        for name, (master, pins) in instances.items():
            if master in sequential or master not in directions or self.is_buffer(master):
                continue
            inputs = tuple(sorted((pin, self.source(net_name(net))) for pin, net in pins.items()
                                  if directions[master].get(pin) == "input"))
            outputs = [net_name(net) for pin, net in pins.items() if directions[master].get(pin) == "output"]
            if len(outputs) == 1:
                self.index.setdefault((family(master), inputs), outputs[0])

    @staticmethod
    def is_buffer(master):
        return re.fullmatch(r"sg13g2_buf_\d+", master) is not None

    def source(self, net):
        """The net ahead of any chain of buffers that drives this one."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            master, pins = self.instances[name]
            if not self.is_buffer(master):
                break
            net = net_name(pins["A"])
        return net

    def pin_net(self, instance, pin):
        if instance not in self.instances or pin not in self.instances[instance][1]:
            raise Failure(f"the layout has no pin {instance}/{pin}")
        return net_name(self.instances[instance][1][pin])


def idle_cells(placed, layout, directions, sequential, dropped, added_loads):
    """Combinational layout cells whose outputs keep no load once the dropped pins read other nets."""
    loads_left = {net: {load for load in loads if load not in dropped} for net, loads in layout.loads.items()}
    for net, loads in added_loads.items():
        loads_left.setdefault(net, set()).update(loads)
    candidates = {layout.pin_net(instance, pin) for instance, pin in dropped}
    idle = []
    while candidates:
        net = candidates.pop()
        if loads_left.get(net) or net not in layout.drivers:
            continue
        name = layout.drivers[net][0]
        master, pins = placed[name]
        if master in sequential or master not in directions or name in idle:
            continue
        idle.append(name)
        for pin, source in pins.items():
            if directions[master].get(pin) == "input":
                loads_left.get(net_name(source), set()).discard((name, pin))
                candidates.add(net_name(source))
    return sorted(idle)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of registers as ECO edits of a layout.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to edit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on register instance names")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True, help="text summary")
    args = parser.parse_args()

    directions, sequential, functions = read_liberty(args.liberty)
    inputs, _, aliases, instances = read_netlist(args.netlist, args.top)
    _, _, _, placed = read_netlist(args.layout, args.top)
    layout = Layout(placed, directions, sequential)

    targets = sorted(name for name in instances if re.fullmatch(args.registers, name))
    if not targets:
        raise Failure(f"no register of {args.netlist} matches {args.registers}")
    cells, boundary, order, d_nets = cones(instances, inputs, aliases, directions, sequential, targets)

    # Each net of the new cones in the layout: a register's output where the
    # cone starts, or a net of the old cones with the same function of the
    # same registers. Random patterns pick the candidates, and a full truth
    # table over the registers that both read decides.
    random.seed(1)
    mapped = {}
    for net, (register, pin) in boundary.items():
        mapped[net] = layout.source(layout.pin_net(register, pin))
    old_cones = Cones(placed, layout.drivers, directions, sequential, functions)
    new_cones = Cones(instances, drivers_of(instances, directions), directions, sequential, functions)
    old_d = [layout.pin_net(target, "D") for target in targets]
    for net in old_d:
        old_cones.support(net)
    candidates = [net for net in old_cones.supports if old_cones.gate(net) is not None
                  and not layout.is_buffer(placed[layout.drivers[net][0]][0])]
    leaves = {net: random.getrandbits(WIDTH) for net in set().union(*(old_cones.support(net) for net in old_d))}
    new_leaves = {}
    for net in boundary:
        new_leaves[net] = leaves.setdefault(mapped[net], random.getrandbits(WIDTH))
    old_values = old_cones.values(candidates, leaves, WIDTH)
    new_values = new_cones.values(list(d_nets.values()), new_leaves, WIDTH)
    by_value = collections.defaultdict(list)
    for net in candidates:
        by_value[old_values[net]].append(net)

    def same_function(new_net, old_net):
        names = sorted({mapped[leaf] for leaf in new_cones.support(new_net)} | old_cones.support(old_net))
        if len(names) > EXHAUSTIVE_LIMIT:
            return False
        patterns = dict(zip(names, exhaustive_patterns(len(names))))
        width = 1 << len(names)
        new_value = new_cones.values([new_net], {leaf: patterns[mapped[leaf]] for leaf in boundary
                                                 if mapped[leaf] in patterns}, width)[new_net]
        return new_value == old_cones.values([old_net], patterns, width)[old_net]

    def same_layout_function(first, second):
        if first == second or layout.source(first) == layout.source(second):
            return True
        if not (first.startswith(args.prefix) or second.startswith(args.prefix)):
            names = sorted(old_cones.support(first) | old_cones.support(second))
            if len(names) <= EXHAUSTIVE_LIMIT:
                patterns = dict(zip(names, exhaustive_patterns(len(names))))
                values = old_cones.values([first, second], patterns, 1 << len(names))
                return values[first] == values[second]
        return False

    kept = {}
    for name in order:
        net = cells[name]["output"][1]
        for old_net in by_value.get(new_values[net], []):
            if same_function(net, old_net):
                mapped[net] = old_net
                kept[name] = old_net
                break

    # Layout cells that only the targets' old D pins use can serve again,
    # unless a net found above depends on them.
    protected = set()
    pending = [net for net in mapped.values()]
    while pending:
        net = pending.pop()
        if net not in layout.drivers:
            continue
        name = layout.drivers[net][0]
        master, pins = placed[name]
        if name in protected or master in sequential or master not in directions:
            continue
        protected.add(name)
        pending += [net_name(source) for pin, source in pins.items() if directions[master].get(pin) == "input"]
    spare = set(idle_cells(placed, layout, directions, sequential,
                           {(target, "D") for target in targets}, {})) - protected

    # The rest of each cone, from its register back: where the layout cell
    # in the same place of the old cone has the same function, it is kept
    # and its inputs are rewired; otherwise the cell is added.
    driver_of = {cell["output"][1]: name for name, cell in cells.items()}
    reused, added = {}, []

    def assign(net, old_net):
        if net in mapped or net in boundary:
            return
        name = driver_of[net]
        if name in reused or name in added:
            return
        cell = cells[name]
        old = layout.drivers.get(old_net, (None, None))[0] if old_net else None
        if old in spare and old not in reused.values() and family(placed[old][0]) == family(cell["master"]):
            reused[name] = old
            mapped[net] = old_net
            for pin_name, source in cell["inputs"].items():
                assign(source, layout.pin_net(old, pin_name))
        else:
            added.append(name)
            for source in cell["inputs"].values():
                assign(source, None)

    for target in targets:
        assign(d_nets[target], layout.pin_net(target, "D"))
    new_nets = {}
    for name in added:
        new_nets[cells[name]["output"][1]] = f"{args.prefix}net_{len(new_nets) + 1}"
    cell_names = {name: f"{args.prefix}cell_{index + 1}" for index, name in enumerate(added)}

    def layout_net(net):
        return new_nets.get(net) or mapped[net]

    # Pins that read another net: inputs of kept cells, and the registers' D.
    # A kept cell's inputs may be taken in any order that its function allows,
    # and the order that rewires the fewest pins is used.
    rewired = []
    for name, old in sorted(reused.items()):
        cell = cells[name]
        pins = sorted(cell["inputs"])
        current = {pin_name: layout.pin_net(old, pin_name) for pin_name in pins}
        wanted = {pin_name: layout_net(cell["inputs"][pin_name]) for pin_name in pins}
        output = cell["output"][0]
        orders = swaps(functions[(cell["master"], output)], pins) if (cell["master"], output) in functions \
            else [tuple(pins)]

        def changes(order):
            return sum(not same_layout_function(current[placed_pin], wanted[pin_name])
                       for pin_name, placed_pin in zip(pins, order))

        best = min(orders, key=changes)
        for pin_name, placed_pin in zip(pins, best):
            if not same_layout_function(current[placed_pin], wanted[pin_name]):
                rewired.append((old, placed_pin, current[placed_pin], wanted[pin_name]))
    for target in targets:
        current = layout.pin_net(target, "D")
        if not same_layout_function(current, layout_net(d_nets[target])):
            rewired.append((target, "D", current, layout_net(d_nets[target])))

    # Layout cells that lose every load, in turn.
    added_loads = {}
    for name in added:
        for pin_name, source in cells[name]["inputs"].items():
            added_loads.setdefault(layout_net(source), set()).add((cell_names[name], pin_name))
    for instance, pin_name, _, net in rewired:
        added_loads.setdefault(net, set()).add((instance, pin_name))
    idle = idle_cells(placed, layout, directions, sequential,
                      {(instance, pin_name) for instance, pin_name, _, _ in rewired}, added_loads)

    with open(args.out, "w") as edits:
        edits.write(f"# Written by scripts/eco_cone.py from {args.netlist} and {args.layout}\n\n")
        edits.write("# NEW NETS\n")
        for net in new_nets.values():
            edits.write(f"eco_new_net {net}\n")
        edits.write("\n# NEW CELLS\n")
        edits.write("# name, master, pin and net pairs, and the registers that the cell feeds\n")
        for name in added:
            cell = cells[name]
            pins = [(pin_name, layout_net(source)) for pin_name, source in cell["inputs"].items()]
            pins.append((cell["output"][0], new_nets[cell["output"][1]]))
            pairs = " ".join(f"{pin_name} {tcl_word(net)}" for pin_name, net in pins)
            feeds = " ".join(tcl_word(target) for target in sorted(cell["targets"]))
            edits.write(f"eco_new_cell {cell_names[name]} {cell['master']} {{{pairs}}} {{{feeds}}}\n")
        edits.write("\n# REWIRED PINS\n")
        edits.write("# instance, pin, the net it reads now and the net it reads after the edit\n")
        for instance, pin_name, current, net in rewired:
            edits.write(f"eco_rewire {tcl_word(instance)} {pin_name} {tcl_word(current)} {tcl_word(net)}\n")

    with open(args.report, "w") as report:
        report.write(f"registers {len(targets)}\n")
        report.write(f"cone cells {len(cells)}: {len(kept)} found in the layout, {len(reused)} kept and rewired,"
                     f" {len(added)} added\n")
        report.write(f"pins rewired {len(rewired)}\n")
        report.write(f"layout cells left without a load {len(idle)}\n")
        for name in added:
            report.write(f"  added {cell_names[name]} {cells[name]['master']} (synthesis {name})\n")
        for name, old in sorted(reused.items()):
            report.write(f"  rewired {old} {placed[old][0]} (synthesis {name})\n")
        for name, net in sorted(kept.items()):
            report.write(f"  found {net} (synthesis {name})\n")
        for instance, pin_name, current, net in rewired:
            report.write(f"  pin {instance}/{pin_name}: {current} -> {net}\n")
        for name in idle:
            report.write(f"  idle {name} {placed[name][0]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"eco_cone: {error}")
