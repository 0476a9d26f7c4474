#!/usr/bin/env python3
"""Layer and via parasitics for the flow's estimates, fitted to sign-off's extraction of routed levels."""

import argparse
import math
import os
import re
import sys

import numpy

RESISTANCE_ERROR_LIMIT = 0.05


class Failure(Exception):
    pass


# TECHNOLOGY LEF
def read_lef_layers(path):
    """Routing and cut layers in order, and each via's cut layer and cut count."""
    routing, cuts, vias = [], [], {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if via is None and key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif via is None and layer and key == "TYPE":
                kind = words[1].rstrip(";").upper()
                if kind == "ROUTING":
                    routing.append(layer)
                elif kind == "CUT":
                    cuts.append(layer)
            elif key == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = [None, 0]
            elif via and key == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via and key == "RECT" and via_layer in cuts:
                vias[via][0] = via_layer
                vias[via][1] += 1
            elif via and key == "END" and len(words) == 2 and words[1] == via:
                via = None
                via_layer = None
    return routing, cuts, vias


# ROUTED DEF
def clean(name):
    return name.replace("\\", "")


def read_def_routes(path, routing, cuts, tech_vias):
    """Per net: length in um on each routing layer, cuts by cut layer (a via of n cuts counts 1/n), and kind."""
    vias = dict(tech_vias)
    nets = {}
    scale = 1000.0
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                scale = float(words[3])
            elif words[0] == "VIAS":
                section = "vias"
                continue
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "vias":
                name = statement[1]
                layers = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4] \
                    if "LAYERS" in statement else []
                count = 1
                if "ROWCOL" in statement:
                    at = statement.index("ROWCOL")
                    count = int(statement[at + 1]) * int(statement[at + 2])
                cut = next((layer for layer in layers if layer in cuts), None)
                vias[name] = [cut, count]
            else:
                name, route = parse_net(statement, routing, cuts, vias, scale)
                nets[name] = route
            statement = []
    return nets


def parse_net(words, routing, cuts, vias, scale):
    name = clean(words[1])
    length = dict.fromkeys(routing, 0.0)
    cut_count = dict.fromkeys(cuts, 0.0)
    kind = "signal"
    pins = 0
    layer = None
    last = None
    at = 2
    while at < len(words) and words[at] != "+":
        if words[at] == "(":
            pins += 1
        at += 1
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words):
            option = words[at + 1]
            if option == "USE":
                kind = words[at + 2].lower()
                at += 3
                continue
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[at + 2]
                last = None
                at += 3
                continue
            layer = None
            at += 2
            continue
        if word == "NEW":
            layer = words[at + 1]
            last = None
            at += 2
            continue
        if layer is None:
            at += 1
            continue
        if word == "(":
            x = words[at + 1]
            y = words[at + 2]
            close = words.index(")", at)
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None and layer in length:
                length[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            at = close + 1
            continue
        if word == "RECT":
            at = words.index(")", at) + 1
            continue
        if word in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
            at += 2 if word != "TAPER" else 1
            continue
        if word == "VIRTUAL":
            at = words.index(")", at) + 1
            continue
        if word in vias:
            cut, count = vias[word]
            if cut is not None:
                cut_count[cut] += 1.0 / max(count, 1)
            at += 1
            continue
        at += 1
    return name, {"length": length, "cuts": cut_count, "kind": kind, "pins": pins}


# SPEF
def read_spef(path):
    """Per net: total capacitance in pF, with the file's C_UNIT applied, and the sum of its resistors in ohms."""
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    units = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * units[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * units[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = clean(value.strip())
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, clean(key))
                nets[net] = [float(total), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN")):
                section = None
            elif section == "res" and line[:1].isdigit():
                nets[net][1] += float(line.split()[3])
    if c_unit is None or r_unit is None:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT line")
    return {net: (total * c_unit, resistance * r_unit) for net, (total, resistance) in nets.items()}


# FIT
def least_squares(rows, targets, columns):
    """Non-negative least squares by dropping columns that come out negative, one at a time."""
    active = list(range(len(columns)))
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], vector, rcond=None)
        if min(solution) >= 0 or len(active) == 1:
            break
        active.pop(int(numpy.argmin(solution)))
    values = dict.fromkeys(columns, 0.0)
    for index, value in zip(active, solution):
        values[columns[index]] = float(value)
    fitted = matrix @ numpy.array([values[column] for column in columns])
    return values, fitted


def fit_level(routes, extracted, routing, cuts, minimum):
    """Capacitance and resistance per um of each layer, and ohms per cut, from one level's nets.

    Each net's total capacitance is fitted against its routed length on each
    layer, and the sum of its resistors against those lengths and its cuts.
    """
    used_layers = [layer for layer in routing if sum(route["length"][layer] for route in routes.values()) > minimum]
    used_cuts = [cut for cut in cuts if sum(route["cuts"][cut] for route in routes.values()) > 10]
    capacitance_rows, capacitances, resistance_rows, resistances = [], [], [], []
    for net, route in routes.items():
        if net not in extracted or route["kind"] not in ("signal", "clock"):
            continue
        total = sum(route["length"].values())
        if total == 0:
            continue
        capacitance, resistance = extracted[net]
        capacitance_rows.append([route["length"][layer] for layer in used_layers])
        capacitances.append(capacitance)
        resistance_rows.append([route["length"][layer] for layer in used_layers]
                               + [route["cuts"][cut] for cut in used_cuts])
        resistances.append(resistance)
    routed = sum(1 for route in routes.values() if route["kind"] in ("signal", "clock") and any(route["length"].values()))
    if len(capacitances) < 0.99 * routed:
        raise Failure(f"the SPEF holds {len(capacitances)} of the DEF's {routed} routed nets, "
                      "so it is no extraction of this layout")
    capacitance, capacitance_fit = least_squares(capacitance_rows, capacitances, used_layers)
    resistance, resistance_fit = least_squares(resistance_rows, resistances, used_layers + used_cuts)
    # Metal and cut resistance follow from the shapes alone, so a poor fit
    # means that the SPEF and the DEF describe different layouts.
    if relative_error(resistances, resistance_fit)[0] > RESISTANCE_ERROR_LIMIT:
        raise Failure(f"resistance fits the routed lengths only to {relative_error(resistances, resistance_fit)[0]:.1%} "
                      f"rms (limit {RESISTANCE_ERROR_LIMIT:.0%}), so the SPEF and the DEF disagree")
    return {
        "layers": used_layers,
        "cuts": used_cuts,
        "capacitance": capacitance,
        "resistance": {layer: resistance[layer] for layer in used_layers},
        "via": {cut: resistance[cut] for cut in used_cuts},
        "nets": len(capacitances),
        "capacitance_error": relative_error(capacitances, capacitance_fit),
        "resistance_error": relative_error(resistances, resistance_fit),
        "length": {layer: sum(row[index] for row in capacitance_rows) for index, layer in enumerate(used_layers)},
    }


def relative_error(targets, fitted):
    """Root-mean-square error over the mean, and the error of the sum."""
    targets = numpy.array(targets)
    fitted = numpy.array(fitted)
    rms = math.sqrt(float(numpy.mean((fitted - targets) ** 2))) / float(numpy.mean(targets))
    return rms, float(fitted.sum() / targets.sum() - 1)


def fit_estimate(routes, extracted, estimated, wire_values):
    """Wire values for placement estimates, signal and clock apart.

    A placement estimate knows only each net's Steiner length, so the values
    that made it are scaled until its nets match sign-off's in the least
    squares sense.
    """
    fitted = {}
    for kind in ("signal", "clock"):
        old_resistance, old_capacitance = wire_values[kind]
        pairs = [(extracted[net], estimated[net]) for net, route in routes.items()
                 if route["kind"] == kind and net in extracted and net in estimated and estimated[net][0] > 0]
        if not pairs:
            raise Failure(f"no {kind} net is both in the estimate and in sign-off's SPEF")
        signoff = numpy.array([pair[0] for pair in pairs])
        estimate = numpy.array([pair[1] for pair in pairs])
        capacitance_ratio = float((signoff[:, 0] * estimate[:, 0]).sum() / (estimate[:, 0] ** 2).sum())
        resistance_ratio = float((signoff[:, 1] * estimate[:, 1]).sum() / (estimate[:, 1] ** 2).sum())
        fitted[kind] = {
            "nets": len(pairs),
            "capacitance": old_capacitance * capacitance_ratio,
            "resistance": old_resistance * resistance_ratio,
            "capacitance_ratio": capacitance_ratio,
            "resistance_ratio": resistance_ratio,
        }
    return fitted


def read_wire_values(path):
    """The set_wire_rc values of the Tcl file that made the estimate, per kind: (resistance, capacitance)."""
    values = {}
    with open(path) as script:
        for line in script:
            words = line.split()
            if words[:1] != ["set_wire_rc"]:
                continue
            resistance = float(words[words.index("-resistance") + 1])
            capacitance = float(words[words.index("-capacitance") + 1])
            kinds = [kind for kind in ("signal", "clock") if f"-{kind}" in words] or ["signal", "clock"]
            for kind in kinds:
                values[kind] = (resistance, capacitance)
    if set(values) != {"signal", "clock"}:
        raise Failure(f"{path}: no set_wire_rc for both signal and clock wires")
    return values


# OUTPUT
def corner_scale(reference, corner):
    """Capacitance and resistance of a corner's SPEF over the reference's, from their sums."""
    if set(reference) != set(corner):
        raise Failure("a corner's SPEF holds other nets than the first level's")
    capacitance = sum(value[0] for value in corner.values()) / sum(value[0] for value in reference.values())
    resistance = sum(value[1] for value in corner.values()) / sum(value[1] for value in reference.values())
    return capacitance, resistance


def write_tcl(path, generated_by, corners, scale_corner, fits, estimate):
    """One set of values, at the scale of the corner that repair is judged at.

    Values given per corner (set_layer_rc -corner) made the global-route
    estimate read a two-pin net of 5 um at 2.8 fF, against 0.7 fF at sign-off,
    so no corner gets values of its own. The extraction's factor for each
    corner is kept for the scripts that read the flow's extraction.
    """
    capacitance_scale, resistance_scale = corners[scale_corner]
    lines = [f"# Generated by {generated_by}; do not edit.", ""]
    lines.append(f"# LAYERS AND VIAS, {scale_corner.upper()} CORNER")
    for layer, source in fits["layers"]:
        lines.append(f"set_layer_rc -layer {layer}"
                     f" -resistance {source['resistance'][layer] * resistance_scale * 1e-3:.4E}"
                     f" -capacitance {source['capacitance'][layer] * capacitance_scale:.4E}")
    for cut, value in fits["vias"]:
        lines.append(f"set_layer_rc -via {cut} -resistance {value * resistance_scale * 1e-3:.4E}")
    lines.append("")
    lines.append(f"# PLACEMENT ESTIMATES, {scale_corner.upper()} CORNER")
    for kind in ("signal", "clock"):
        values = estimate[kind]
        lines.append(f"set_wire_rc -{kind}"
                     f" -resistance {values['resistance'] * resistance_scale:.4E}"
                     f" -capacitance {values['capacitance'] * capacitance_scale:.4E}")
    lines.append("")
    lines.append("# EXTRACTION, CAPACITANCE BY CORNER")
    scales = " ".join(f"{corner} {values[0]:.4f}" for corner, values in corners.items())
    lines.append(f"set ::extraction_capacitance_scale {{{scales}}}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--level", action="append", nargs=3, metavar=("DEF", "SPEF", "LAYERS"), required=True,
                        help="a routed level's DEF, sign-off's SPEF of it at the reference corner, and the layers "
                             "and cuts that the output takes from it (comma separated, 'vias' for all its cuts)")
    parser.add_argument("--corner", action="append", nargs=2, metavar=("NAME", "SPEF"), default=[],
                        help="a timing corner and sign-off's SPEF of the first level at it")
    parser.add_argument("--scale-corner", required=True, help="the corner whose scale the values take")
    parser.add_argument("--estimate", nargs=2, metavar=("SPEF", "TCL"),
                        help="a placement estimate of the first level's final DEF and the Tcl file that set its wires")
    parser.add_argument("--minimum-length", type=float, default=1000.0,
                        help="a layer with less routed length (um) in a level is left out of its fit")
    parser.add_argument("--generated-by", required=True, help="what the output's first line names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    routing, cuts, vias = read_lef_layers(arguments.lef)
    if not routing or not cuts or not vias:
        raise Failure(f"{arguments.lef}: no routing layers, cut layers or vias")

    chosen = {"layers": [], "vias": []}
    first = None
    for def_path, spef_path, wanted in arguments.level:
        routes = read_def_routes(def_path, routing, cuts, vias)
        extracted = read_spef(spef_path)
        fit = fit_level(routes, extracted, routing, cuts, arguments.minimum_length)
        if first is None:
            first = (routes, extracted)
        print(f"{def_path}: {fit['nets']} nets, capacitance error rms {fit['capacitance_error'][0]:.1%} "
              f"sum {fit['capacitance_error'][1]:+.2%}, resistance error rms {fit['resistance_error'][0]:.1%} "
              f"sum {fit['resistance_error'][1]:+.2%}")
        for layer in fit["layers"]:
            print(f"  {layer:10s} {fit['length'][layer]:12.0f} um  {fit['capacitance'][layer] * 1e3:.4f} fF/um"
                  f"  {fit['resistance'][layer]:.4f} ohm/um")
        for cut in fit["cuts"]:
            print(f"  {cut:10s} {fit['via'][cut]:.2f} ohm per cut")
        for name in wanted.split(","):
            if name == "vias":
                chosen["vias"].extend((cut, fit["via"][cut]) for cut in fit["cuts"])
            elif name in fit["cuts"]:
                chosen["vias"].append((name, fit["via"][name]))
            elif name in fit["layers"]:
                chosen["layers"].append((name, fit))
            else:
                raise Failure(f"{name} is not a fitted layer of {def_path}")

    reference = first[1]
    corners = {}
    for name, spef_path in arguments.corner:
        corners[name] = corner_scale(reference, read_spef(spef_path))
        print(f"corner {name}: capacitance x{corners[name][0]:.4f}, resistance x{corners[name][1]:.4f}")
    if arguments.scale_corner not in corners:
        raise Failure(f"no SPEF given for the corner {arguments.scale_corner}")

    if not arguments.estimate:
        raise Failure("no placement estimate given")
    estimated = read_spef(arguments.estimate[0])
    estimate = fit_estimate(first[0], reference, estimated, read_wire_values(arguments.estimate[1]))
    for kind, values in estimate.items():
        print(f"placement estimate, {kind}: {values['nets']} nets, capacitance x{values['capacitance_ratio']:.3f}, "
              f"resistance x{values['resistance_ratio']:.3f}")

    write_tcl(arguments.out, arguments.generated_by, corners, arguments.scale_corner, chosen, estimate)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL fit_layer_rc: {error}", file=sys.stderr)
        sys.exit(1)
