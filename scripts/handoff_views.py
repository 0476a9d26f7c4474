import hashlib
import json
import os
import re
from collections import defaultdict

from layout_files import PARTITION, PLATFORM_DIR, PROJECT_DIR, TOP, Failure, require, run_session, srams

CORNERS = ("slow", "typ", "fast")
PLL = "rhc_pll"

# Sign-off's names of the corners, which name its parasitics
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Liberty of the kit's cells and of the grade's SRAMs at each corner, as the
# flow reads them
KIT_LIBERTY = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}
TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef")

# Ports of the top that a neighbour clocks from each forwarded clock
FORWARDED = {
    "core_clk_out_in": ("shot_in_valid", "shot_in_data[*]", "shot_in_ready"),
    "core_clk_out": ("shot_out_valid", "shot_out_data[*]", "shot_out_ready"),
}


def view(views, level, suffix):
    """A hand-off file, such as view(views, 'rhc_top', '_slow.lib'); missing files fail."""
    path = os.path.join(views, level, level + suffix)
    if not os.path.isfile(path):
        raise Failure(f"missing hand-off file {path}")
    return path


def kit_liberty(corner):
    cells, macros = KIT_LIBERTY[corner]
    return [os.path.join(PLATFORM_DIR, "lib", name) for name in [cells] + [f"{master}_{macros}" for master in srams()]]


def level_liberty(level, corner, partition_views=None):
    """Liberty of a timing session of the level at one corner.

    At the top the partitions are timed by the views in partition_views and
    the PLL by its own views, as the top's layout and sign-off read them.
    """
    files = kit_liberty(corner)
    if level == TOP:
        files += [os.path.join(partition_views, f"{PARTITION}_{corner}.lib"),
                  os.path.join(PROJECT_DIR, "views", f"{PLL}_{corner}.lib")]
    return require(files)


def level_lefs(level, partition_views=None):
    """LEFs that link the level's netlist, with the partition's abstract from partition_views at the top."""
    files = [TECH_LEF] + [os.path.join(PLATFORM_DIR, "lef", name)
                          for name in ["sg13g2_stdcell.lef"] + [f"{master}.lef" for master in srams()]]
    if level == TOP:
        files += [os.path.join(partition_views, f"{PARTITION}.lef"), os.path.join(PROJECT_DIR, "views", f"{PLL}.lef")]
    return require(files)


def signoff_run(folder, layout):
    """Netlist and SPEF of each corner that a level's whole sign-off left in folder.

    Sign-off's report lists the checksum of the DEF that it read, which must
    be that of layout. A missing file or another DEF fails.
    """
    report = os.path.join(folder, "report.json")
    netlist = os.path.join(folder, "layout", "final.v")
    spef = {corner: os.path.join(folder, "parasitics", f"{name}.spef") for corner, name in SIGNOFF_CORNERS.items()}
    if not os.path.isdir(folder):
        raise Failure(f"there is no sign-off folder {folder}; the level's whole sign-off must run first")
    missing = [path for path in [report, netlist] + list(spef.values()) if not os.path.isfile(path)]
    if missing:
        raise Failure(f"sign-off left no {', '.join(os.path.relpath(path, folder) for path in missing)} in {folder};"
                      " the level's whole sign-off must run first")
    try:
        with open(report) as text:
            inputs = json.load(text)["inputs"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{report} lists no inputs") from None
    # An ECO's sign-off also lists the DEF that its frozen table starts from,
    # so the layout's own DEF is looked up by its path.
    signed = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    same_path = [name for name in signed if os.path.realpath(os.path.join(PROJECT_DIR, name)) == os.path.realpath(layout)]
    if same_path:
        name = same_path[0]
    elif len(signed) == 1:
        name = next(iter(signed))
    else:
        raise Failure(f"{report} lists {len(signed)} DEF files among its inputs, and none is {layout}")
    digest = signed[name]
    sha = hashlib.sha256()
    with open(require([layout])[0], "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        raise Failure(f"{layout} is not the DEF that sign-off in {folder} read ({name}, checksum {digest[:12]})")
    return netlist, spef


def corner_liberty(views, corner, levels):
    """Liberty for a timing session at one corner: the kit's, then the views of the given levels and the PLL."""
    return kit_liberty(corner) + [view(views, level, f"_{corner}.lib") for level in levels] + \
        [view(views, PLL, f"_{corner}.lib")]


# CONSTRAINTS AS THE TIMER READS THEM

def objects(kind, text):
    """Names in the [get_KIND {...}] lists of a line of written SDC."""
    return [name for group in re.findall(rf"get_{kind} \{{([^}}]*)\}}", text) for name in group.split()]


def read_constraints(tool, liberty, netlist, design, sdc, work):
    """The design's ports and its constraints, read from an SDC that the timer writes after reading ours.

    Wildcards, variables and helper procs are then resolved, every delay
    stands on its own port, and the returned dict holds clocks (name to
    period, ports, pins and master source), delays (port to {(clock, min or
    max): ns}), constants, loads, derates and false paths that start at
    ports alone (as a check type, or "" for both, and the ports).
    """
    os.makedirs(work, exist_ok=True)
    written = os.path.join(work, f"{design}.written.sdc")
    results = run_session(tool, "handoff_constraints.tcl", {
        "CONSTRAINTS_LIBERTY": " ".join(liberty),
        "CONSTRAINTS_NETLIST": netlist,
        "CONSTRAINTS_DESIGN": design,
        "CONSTRAINTS_SDC": sdc,
        "CONSTRAINTS_WRITTEN": written,
    }, os.path.join(work, f"{design}.constraints.log"), {"port": "ww"})
    ports = {name: direction for _, (name, direction) in results}

    found = {"clocks": {}, "delays": defaultdict(dict), "constants": {}, "loads": {}, "derates": {},
             "false_from": []}
    # Commands that run on over several lines end each line but the last with a backslash.
    text = re.sub(r"\\\n", " ", open(written).read())
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("create_clock", "create_generated_clock"):
            source = re.search(r"-source \[get_(?:ports|pins) \{([^}]*)\}\]", line)
            targets = re.sub(r"-source \[[^]]*\]", "", line)
            found["clocks"][words[words.index("-name") + 1]] = {
                "period": float(words[words.index("-period") + 1]) if "-period" in words else None,
                "ports": objects("ports", targets), "pins": objects("pins", targets),
                "source": source.group(1) if source else None}
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = objects("clocks", line)
            bound = "min" if "-min" in words else "max" if "-max" in words else None
            if len(clock) != 1 or not bound or not objects("ports", line):
                raise Failure(f"unparsed port delay in {written}: {line.strip()}")
            for port in objects("ports", line):
                found["delays"][port].setdefault((clock[0], bound), float(words[1]))
        elif words[0] == "set_case_analysis":
            for port in objects("ports", line):
                found["constants"][port] = words[1]
        elif words[0] == "set_load":
            load = re.match(r"set_load(?: -\S+)* ([-\d.eE+]+) ", line)
            for port in objects("ports", line):
                found["loads"][port] = float(load.group(1))
        elif words[0] == "set_false_path" and "-from" in words and not {"-to", "-through"} & set(words) \
                and not re.search(r"get_(pins|clocks|cells)", line):
            check = "-hold" if "-hold" in words else "-setup" if "-setup" in words else ""
            found["false_from"].append((check, objects("ports", line)))
        elif words[0] == "set_timing_derate" and len(words) == 3:
            found["derates"][words[1].lstrip("-")] = float(words[2])
    return ports, found
