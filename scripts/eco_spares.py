#!/usr/bin/env python3
"""Maps a gate-level change onto the spare cells of a routed layout, as edits that touch metal only."""
import argparse
import fnmatch
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import (WIDTH, Cones, Failure, drivers_of, exhaustive_patterns, evaluate,  # noqa: E402
                      net_name, read_liberty, read_netlist, tcl_word)

# SPARE KINDS
# Input pins in the order that a change file lists them, and the output pin.
KINDS = {
    "nand2": ("sg13g2_nand2_", ["A", "B"], "Y", "!(A&B)"),
    "nor2": ("sg13g2_nor2_", ["A", "B"], "Y", "!(A|B)"),
    "a21oi": ("sg13g2_a21oi_", ["A1", "A2", "B1"], "Y", "!((A1&A2)|B1)"),
    "o21ai": ("sg13g2_o21ai_", ["A1", "A2", "B1"], "Y", "!((A1|A2)&B1)"),
    "mux2": ("sg13g2_mux2_", ["A0", "A1", "S"], "X", "(A0&!S)|(A1&S)"),
    "xor2": ("sg13g2_xor2_", ["A", "B"], "X", "(A&!B)|(!A&B)"),
    "inv": ("sg13g2_inv_", ["A"], "Y", "!A"),
    "buf": ("sg13g2_buf_", ["A"], "X", "A"),
}
FLOP = "sg13g2_sdfrbpq_"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SUPPORT_LIMIT = 16


# CHANGE FILE
# gate KIND NAME OUTPUT INPUT...   a new gate from a spare of that kind; a last word
#                                  @REGISTER places it nearest that register, for a late path
# flop NAME Q D RESET              a new register from a spare flop of the chains
# find NAME EXPRESSION             a layout net whose function is the expression over registers
# drive INSTANCE PIN NET           a layout pin that reads another net
# A signal is a new net, q:REGISTER (its output), d:REGISTER (the net on its D pin),
# pin:INSTANCE/PIN or port:NAME.

def read_change(path):
    gates, flops, drives, finds = [], [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 5 and words[1] in KINDS:
            kind = words[1]
            anchor = words.pop()[1:] if words[-1].startswith("@") else None
            if len(words) - 4 != len(KINDS[kind][1]):
                raise Failure(f"{path}:{number}: {kind} takes {len(KINDS[kind][1])} inputs")
            gates.append({"kind": kind, "name": words[2], "output": words[3], "inputs": words[4:], "anchor": anchor})
        elif words[0] == "flop" and len(words) == 5:
            flops.append({"name": words[1], "output": words[2], "d": words[3], "reset": words[4]})
        elif words[0] == "drive" and len(words) == 4:
            drives.append((words[1], words[2], words[3]))
        elif words[0] == "find" and len(words) >= 3:
            finds.append((words[1], " ".join(words[2:])))
        else:
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    return gates, flops, drives, finds


# LAYOUT
def read_def_places(path):
    places, unit = {}, 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / unit, int(match.group(4)) / unit)
    if not places:
        raise Failure(f"{path} places no component")
    return places


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def_layers(path):
    """Routing layers of each regular net."""
    layers, inside, net = defaultdict(set), False, None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
        for layer in re.findall(r"\b(Metal\d|TopMetal\d)\b", line):
            layers[net].add(layer)
        for via in re.findall(r"\b(Via\d|TopVia\d)_", line):
            number = {"Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}[via]
            layers[net].update(LAYERS[number - 1:number + 1])
    return layers


def register(instances, name):
    """A layout register by its RTL name, with or without the suffix that synthesis adds."""
    if name in instances:
        return name
    found = [instance for instance in instances
             if instance.startswith(name + "$") and instances[instance][0].startswith(FLOP)]
    if len(found) != 1:
        raise Failure(f"{len(found)} layout registers are named {name}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Map a change onto spare cells of a routed layout.")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--change", required=True, help="the change, in spare kinds")
    parser.add_argument("--spares", default="spare_*", help="instance pattern of the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a spare to the logic that it joins")
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", default="Metal3", help="highest layer of the changed nets")
    args = parser.parse_args()

    directions, sequential, functions = read_liberty(args.liberty)
    ports_in, ports_out, aliases, instances = read_netlist(args.layout, args.top)
    places = read_def_places(args.def_file)
    drivers = drivers_of(instances, directions)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads[net_name(net)].append((name, pin))
    gates, flops, drives, finds = read_change(args.change)
    report = []

    # SIGNALS OF THE LAYOUT
    def pin_net(instance, pin):
        pins = instances[instance][1]
        if pin not in pins:
            raise Failure(f"{instance} has no connected pin {pin}")
        return net_name(pins[pin])

    def resolve(signal):
        if signal in found:
            return found[signal]
        kind, _, name = signal.partition(":")
        if not name:
            return None
        if kind == "q":
            return pin_net(register(instances, name), "Q")
        if kind == "d":
            return pin_net(register(instances, name), "D")
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            return pin_net(register(instances, instance), pin)
        if kind == "port":
            if name not in ports_in and name not in ports_out:
                raise Failure(f"{args.top} has no port {name}")
            return name
        raise Failure(f"unknown signal {signal}")

    cones = Cones(instances, drivers, directions, sequential, functions)

    # NETS FOUND BY FUNCTION
    # A find names a function of register buses, such as a carry out of an adder
    # that synthesis has spread over many cells. Its net is the one layout net
    # that equals it on random patterns of those registers; the equivalence
    # check proves it.
    found, found_matches = {}, {}
    random_source = random.Random(1)
    for name, expression in finds:
        buses = {}

        # A bit that synthesis removed reads nothing, so it counts as 0.
        def bus(register_name, width):
            bits = []
            for bit in range(width):
                try:
                    bit_name = register_name if width == 1 else f"{register_name}[{bit}]"
                    bits.append(pin_net(register(instances, bit_name), "Q"))
                except Failure:
                    bits.append(None)
            buses[register_name] = bits
            return 0

        eval(expression, {"R": bus})
        leaves_found = sorted({net for bits in buses.values() for net in bits if net is not None})
        columns = {net: random_source.getrandbits(WIDTH) for net in leaves_found}
        target = 0
        for index in range(WIDTH):
            def value_of(register_name, width, index=index):
                return sum(((columns[net] >> index) & 1) << bit for bit, net in enumerate(buses[register_name])
                           if net is not None)
            target |= (eval(expression, {"R": value_of}) & 1) << index
        support = frozenset(leaves_found)
        frontier, seen, matches = list(leaves_found), set(leaves_found), []
        while frontier:
            net = frontier.pop()
            for cell, _ in loads.get(net, []):
                master = instances[cell][0]
                if master in sequential or fnmatch.fnmatch(cell, args.spares):
                    continue
                for out_pin, out_net in instances[cell][1].items():
                    out_net = net_name(out_net)
                    if directions.get(master, {}).get(out_pin) != "output" or out_net in seen:
                        continue
                    seen.add(out_net)
                    try:
                        if not cones.support(out_net) <= support:
                            continue
                    except Failure:
                        continue
                    frontier.append(out_net)
                    if cones.values([out_net], columns, WIDTH)[out_net] == target:
                        matches.append(out_net)
        if not matches:
            raise Failure(f"no layout net computes {name} = {expression}")
        found_matches[name] = matches

    # Of several equal nets (buffered copies), the one driven nearest the rest
    # of the change's layout signals is taken.
    references = [pin_net(register(instances, signal.split(":", 1)[1].rpartition("/")[0] or signal.split(":", 1)[1]),
                          "Q" if signal.startswith("q:") else ("D" if signal.startswith("d:") else signal.rpartition("/")[2]))
                  for cell in gates + flops for signal in cell.get("inputs", []) + [cell.get("d", ""), cell.get("reset", "")]
                  if signal.split(":", 1)[0] in ("q", "d", "pin")]
    centre = [sum(places[drivers[net][0]][axis] for net in references) / len(references) for axis in (0, 1)] \
        if references else [0.0, 0.0]
    for name, matches in found_matches.items():
        found[name] = min(matches, key=lambda net: abs(places[drivers[net][0]][0] - centre[0])
                          + abs(places[drivers[net][0]][1] - centre[1]))
        report.append(f"found in the layout: {name} = {found[name]} ({len(matches)} nets match on {WIDTH} random patterns)")

    # FUNCTIONS OF THE NEW NETS
    # Each new net is a function of layout nets (the leaves). Where the layout
    # already has a net of the same function over the same leaves, that net is
    # taken and the gate needs no spare.
    producers = {gate["output"]: gate for gate in gates}
    leaves_of = {}

    def leaves(signal):
        if resolve(signal) is not None:
            return frozenset([resolve(signal)])
        if signal in leaves_of:
            return leaves_of[signal]
        if signal not in producers:
            return frozenset([signal])
        leaves_of[signal] = frozenset().union(*(leaves(source) for source in producers[signal]["inputs"]))
        return leaves_of[signal]

    taken = {}
    for gate in gates:
        support = leaves(gate["output"])
        if len(support) > SUPPORT_LIMIT or any(net not in drivers and net not in ports_in for net in support):
            continue
        order = sorted(support)
        columns = dict(zip(order, exhaustive_patterns(len(order))))
        width = 1 << len(order)

        def value(signal, memo={}):
            net = resolve(signal)
            if net is not None:
                return columns[net]
            key = (signal, tuple(order))
            if key not in memo:
                producer = producers[signal]
                pins = dict(zip(KINDS[producer["kind"]][1], [value(source) for source in producer["inputs"]]))
                memo[key] = evaluate(KINDS[producer["kind"]][3], pins, width)
            return memo[key]

        target = value(gate["output"])
        frontier, seen = list(order), set(order)
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if master in sequential or fnmatch.fnmatch(name, args.spares):
                    continue
                for out_pin, out_net in instances[name][1].items():
                    out_net = net_name(out_net)
                    if directions.get(master, {}).get(out_pin) != "output" or out_net in seen:
                        continue
                    seen.add(out_net)
                    try:
                        if not cones.support(out_net) <= support:
                            continue
                    except Failure:
                        continue
                    frontier.append(out_net)
                    if cones.values([out_net], columns, width)[out_net] == target:
                        taken.setdefault(gate["output"], out_net)
    for output, net in sorted(taken.items()):
        report.append(f"taken from the layout: {output} = {net}")

    # SPARES
    def is_tie_net(net):
        return net in drivers and instances[drivers[net][0]][0] in TIES

    # A spare is free while its inputs are tied (a flop's D and reset; its scan
    # pins and clock belong to the chains and the tree) and no logic reads it.
    # A spare whose tie nets reach above the top layer of the change is left, so
    # that freeing its inputs changes no upper layer.
    tie_layers = read_def_layers(args.def_file)
    layer_order = LAYERS.index(args.top_layer)
    spares, high = {}, 0
    for name, (master, pins) in instances.items():
        if not fnmatch.fnmatch(name, args.spares) or master in TIES:
            continue
        if master.startswith(FLOP):
            inputs = [net_name(pins[pin]) for pin in ("D", "RESET_B")]
            readers = [pin for cell, pin in loads.get(net_name(pins["Q"]), []) if pin != "SCD"] if "Q" in pins else []
        else:
            inputs = [net_name(net) for pin, net in pins.items() if directions.get(master, {}).get(pin) == "input"]
            readers = [load for pin, net in pins.items() if directions.get(master, {}).get(pin) == "output"
                       for load in loads.get(net_name(net), [])]
        if not all(is_tie_net(net) for net in inputs) or readers:
            continue
        if any(LAYERS.index(layer) > layer_order for net in inputs for layer in tie_layers.get(net, ())):
            high += 1
            continue
        spares[name] = master
    report.append(f"free spares {len(spares)}; left for tie wires above {args.top_layer} {high}")
    if not spares:
        raise Failure(f"the layout has no free spare named {args.spares}")

    # PLACEMENT OF EACH NEW GATE
    # A gate goes to the nearest free spare of its kind from the mean place of
    # the layout cells and new gates that it joins. Two rounds let the new
    # gates settle on each other's places.
    wanted, stack = set(), [flop[key] for flop in flops for key in ("d", "reset")] + [net for _, _, net in drives]
    while stack:
        signal = stack.pop()
        if signal in wanted or signal in taken or signal not in producers:
            continue
        wanted.add(signal)
        stack.extend(producers[signal]["inputs"])
    needed = [gate for gate in gates if gate["output"] in wanted]
    for gate in gates:
        if gate["output"] not in wanted and gate["output"] not in taken:
            report.append(f"not needed: {gate['name']}, whose readers the layout already has")
    cells = needed + [dict(flop, kind="flop", inputs=[flop["d"], flop["reset"]]) for flop in flops]
    readers = defaultdict(list)
    for cell in cells:
        for source in cell["inputs"]:
            readers[source].append(cell["name"])
    driven_pins = defaultdict(list)
    for instance, pin, net in drives:
        driven_pins[net].append(register(instances, instance))

    def layout_points(cell):
        points = []
        for source in cell["inputs"]:
            net = resolve(source) or taken.get(source)
            if net is not None and net in drivers:
                points.append(places[drivers[net][0]])
        for instance in driven_pins.get(cell["output"], []):
            points.append(places[instance])
        return points

    owner = {cell["output"]: cell["name"] for cell in cells}
    assigned = {}
    for _ in range(3):
        used, choice = set(), {}
        pending = list(cells)
        while pending:
            placed = {**assigned, **choice}

            def anchors(cell):
                points = layout_points(cell)
                for source in cell["inputs"]:
                    if owner.get(source) in placed:
                        points.append(places[placed[owner[source]]])
                for reader in readers.get(cell["output"], []):
                    if reader in placed:
                        points.append(places[placed[reader]])
                return points

            ready = [cell for cell in pending if cell.get("anchor") or anchors(cell)]
            if not ready:
                raise Failure(f"{pending[0]['name']} joins no layout cell")
            cell = ready[0]
            pending.remove(cell)
            points = [places[register(instances, cell["anchor"])]] if cell.get("anchor") else anchors(cell)
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            prefix = FLOP if cell["kind"] == "flop" else KINDS[cell["kind"]][0]
            free = [name for name, master in spares.items() if master.startswith(prefix) and name not in used]
            if not free:
                raise Failure(f"no free spare {prefix}* is left for {cell['name']}")
            best = min(free, key=lambda name: (max(abs(places[name][0] - p[0]) + abs(places[name][1] - p[1]) for p in points),
                                               abs(places[name][0] - x) + abs(places[name][1] - y)))
            used.add(best)
            choice[cell["name"]] = best
        assigned = choice

    # EDITS
    edits, changed = [], set()

    def connect(instance, pin, net):
        old = net_name(instances[instance][1][pin]) if pin in instances[instance][1] else ""
        edits.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net)}")
        changed.update(n for n in (old, net) if n)

    # A stitched spare flop keeps its output net, which the chain reads.
    chained_flops = set()
    for flop in flops:
        pins = instances[assigned[flop["name"]]][1]
        if "Q" in pins:
            found[flop["output"]] = net_name(pins["Q"])
            chained_flops.add(flop["name"])
    new_nets = sorted({cell["output"] for cell in cells if cell["name"] not in chained_flops})
    for net in new_nets:
        edits.append(f"eco_net {tcl_word(net)}")

    # A layout net with wire above the change's top layer would be routed anew
    # whole; a buffered copy of it that stays below is read in its place.
    def low_copy(net, spare):
        if not any(LAYERS.index(layer) > layer_order for layer in tie_layers.get(net, ())):
            return net
        copies = [net_name(pins["X"]) for name, (master, pins) in instances.items()
                  if re.fullmatch(r"sg13g2_buf_\d+", master) and net_name(pins.get("A", "")) == net and "X" in pins
                  and all(LAYERS.index(layer) <= layer_order for layer in tie_layers.get(net_name(pins["X"]), ()))]
        if not copies:
            report.append(f"{net} reaches above {args.top_layer} and has no buffered copy below it")
            return net
        best = min(copies, key=lambda copy: abs(places[drivers[copy][0]][0] - places[spare][0])
                   + abs(places[drivers[copy][0]][1] - places[spare][1]))
        report.append(f"{spare} reads {best}, a buffered copy of {net}, which reaches above {args.top_layer}")
        return best

    def signal_net(signal, spare=None):
        net = resolve(signal) or taken.get(signal)
        if net is None:
            return signal
        return low_copy(net, spare) if spare else net

    distances = []
    for cell in cells:
        spare = assigned[cell["name"]]
        master = spares[spare]
        if cell["kind"] == "flop":
            pin_names, output = ["D", "RESET_B"], "Q"
        else:
            pin_names, output = KINDS[cell["kind"]][1], KINDS[cell["kind"]][2]
        for pin, source in zip(pin_names, cell["inputs"]):
            connect(spare, pin, signal_net(source, spare))
        if cell["name"] not in chained_flops:
            connect(spare, output, cell["output"])
        joined = layout_points(cell) + [places[assigned[owner[source]]] for source in cell["inputs"] if source in owner] \
            + [places[assigned[reader]] for reader in readers.get(cell["output"], [])]
        spans = [abs(p[0] - places[spare][0]) + abs(p[1] - places[spare][1]) for p in joined]
        distances.append((min(spans), max(spans), cell["name"], spare, master))

    for instance, pin, net in drives:
        connect(register(instances, instance), pin, signal_net(net))

    # REPORT
    with open(args.out, "w") as out:
        out.write("\n".join(edits) + "\n")
    changed = sorted(changed)
    nearest = max(distances)
    farthest = max(distances, key=lambda item: item[1])
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        out.write("gate spare master nearest_um farthest_um\n")
        for near, far, name, spare, master in sorted(distances, key=lambda item: item[2]):
            out.write(f"{name} {spare} {master} {near:.1f} {far:.1f}\n")
        out.write(f"spares used {len(cells)}; gates taken from the layout {len(taken)}; nets changed {len(changed)}\n")
        out.write("nets changed: " + " ".join(changed) + "\n")
        out.write(f"nearest joined cell at most {nearest[0]:.1f} um ({nearest[2]}), reach {args.reach:.0f} um; "
                  f"longest run {farthest[1]:.1f} um ({farthest[2]})\n")
    print(f"spares used {len(cells)}; gates taken from the layout {len(taken)}; nets changed {len(changed)}; "
          f"nearest joined cell at most {nearest[0]:.1f} um; longest run {farthest[1]:.1f} um")
    # A spare must lie within the reach of some cell that it joins; longer runs
    # between the cells that it joins are left to sign-off's timing.
    if nearest[0] > args.reach:
        print(f"FAIL {nearest[2]} lies {nearest[0]:.1f} um from the nearest cell that it joins, beyond the reach of {args.reach:.0f} um")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
