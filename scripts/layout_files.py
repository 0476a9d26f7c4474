import glob
import json
import os
import re
import subprocess

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Where the flow and sign-off leave their results; a check can be pointed at
# another tree of the same shape.
BUILD_DIR = os.path.join(PROJECT_DIR, "build")
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

PARTITION = "rhc_stripe"
TOP = "rhc_top"
PARTITION_INSTANCES = [f"u_stripe{index}" for index in range(4)]
SHOT_BUFFER_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Sign-off's corners, by the names that it gives its parasitics, with the
# suffix of each kit Liberty file.
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LIBERTY_SUFFIXES = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast"),
}

# Flow stages that leave a DEF, in order; 4_cts is the first with a clock tree.
STAGES = ["3_place", "4_cts", "5_route", "6_final"]


class Failure(Exception):
    pass


# An ECO of the routed top and the derivative top with the notch at the
# north-west are variants of the top's flow, each with a sign-off
# configuration of its own, on release 1.6's partition. The two-bank grade
# (b2) is a variant of both levels, which are levels of their own: rhc_stripe_b2
# and rhc_top_b2, with their own netlists, constraints, folders and sign-off
# configurations, and the same module names.
VARIANT = "base"
GRADES = ("b2",)
SIGNOFF_CONFIGS = {("rhc_stripe", "base"): "rhc_stripe", ("rhc_top", "base"): "rhc_top",
                   ("rhc_top", "eco"): "rhc_top_eco", ("rhc_top", "nw"): "rhc_top_nw",
                   ("rhc_stripe", "b2"): "rhc_stripe_b2", ("rhc_top", "b2"): "rhc_top_b2"}
HANDOFF_DIRS = {("rhc_top", "eco"): ("eco", "final"), ("rhc_top", "nw"): ("rhc_top_nw", "final"),
                ("rhc_stripe", "b2"): ("rhc_stripe_b2", "final"), ("rhc_top", "b2"): ("rhc_top_b2", "final")}


def variant(level):
    return VARIANT if level == TOP or VARIANT in GRADES else "base"


def grade_level(level):
    """The level of the chosen grade that holds the module's netlist and constraints, such as rhc_stripe_b2."""
    return f"{level}_{VARIANT}" if VARIANT in GRADES else level


def results_dir(level):
    return os.path.join(BUILD_DIR, grade_level(level), "flow", "results", "ihp-sg13g2", level, variant(level))


def handoff_dir(level):
    """Where the finished layout's files are copied for sign-off."""
    if (level, variant(level)) in HANDOFF_DIRS:
        return os.path.join(BUILD_DIR, *HANDOFF_DIRS[(level, variant(level))])
    return os.path.join(BUILD_DIR, level, "final")


def constraints(level, mode):
    """A mode's constraints of the level in the chosen grade, or the module's own where the grade shares them."""
    names = [f"{grade_level(level)}.{mode}.sdc", f"{level}.{mode}.sdc"]
    paths = [os.path.join(PROJECT_DIR, "constraints", name) for name in names]
    return next((path for path in paths if os.path.isfile(path)), paths[0])


# SRAM MACROS
# A stripe holds 1,024 words in four 256x64 bank macros, or in two 512x64 where
# the partition's design description defines RHC_TWO_BANKS. The shot buffer's
# macros are the same in every grade.

def bank_sram():
    with open(os.path.join(PROJECT_DIR, "designs", f"{grade_level(PARTITION)}.json")) as description:
        two_banks = str((json.load(description).get("defines") or {}).get("RHC_TWO_BANKS", 0)) == "1"
    return "RM_IHPSG13_1P_512x64_c2_bm_bist" if two_banks else "RM_IHPSG13_1P_256x64_c2_bm_bist"


def srams(level=None):
    """SRAM masters in the level's own netlist, or in both levels."""
    if level == TOP:
        return [SHOT_BUFFER_SRAM]
    if level == PARTITION:
        return [bank_sram()]
    return list(dict.fromkeys([SHOT_BUFFER_SRAM, bank_sram()]))


def corner_liberty(corner, level=None):
    """Liberty of the kit's cells and the SRAMs of a level (or of both) at a corner, then the PLL's views."""
    cells, sram, views = LIBERTY_SUFFIXES[corner]
    return ([f"{PLATFORM_DIR}/lib/sg13g2_stdcell_{cells}.lib"]
            + [f"{PLATFORM_DIR}/lib/{master}_{sram}.lib" for master in srams(level)]
            + [f"{PROJECT_DIR}/views/rhc_pll_{views}.lib"])


# The flat sessions' corners, with their Liberty files. The dict is filled
# again in place once the grade is chosen.
CORNERS = {}


def select_corners():
    CORNERS.clear()
    CORNERS.update({corner: (CORNER_NAMES[corner], corner_liberty(corner)) for corner in ("slow", "fast")})


select_corners()


def signoff_config(run):
    """The configuration whose name is the longest that starts a sign-off run's folder name."""
    names = [name for name in SIGNOFF_CONFIGS.values() if run == name or run.startswith(name + "_")]
    return max(names, key=len) if names else None


def lefs(level):
    files = [f"{PLATFORM_DIR}/lef/sg13g2_tech.lef", f"{PLATFORM_DIR}/lef/sg13g2_stdcell.lef"]
    files += [f"{PLATFORM_DIR}/lef/{master}.lef" for master in srams(level)]
    if level == TOP:
        # The partition's abstract that the top's layout read, written from sign-off's extraction.
        files += [os.path.join(handoff_dir(PARTITION), f"{PARTITION}.lef"), f"{PROJECT_DIR}/views/rhc_pll.lef"]
    return require(files)


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    return paths


# LAYOUT

def current_layout(level, wanted):
    """The level's newest DEF as (stage, path). wanted is 'final', or 'latest' for whatever stage is newest."""
    found = []
    for index, stage in enumerate(STAGES):
        path = os.path.join(results_dir(level), "6_final.def" if stage == "6_final" else f"{stage}.odb.def")
        # A stage's DEF can be written again from an old database, so its age is the database's.
        database = os.path.join(results_dir(level), f"{stage}.odb")
        if os.path.isfile(path):
            age = os.path.getmtime(database) if os.path.isfile(database) else os.path.getmtime(path)
            found.append((age, index, stage, path))
    # A tree that keeps only the hand-off copies, such as that of an earlier
    # run, has its final layout there.
    handoff = os.path.join(handoff_dir(level), f"{level}.def")
    if not found and not os.path.isdir(results_dir(level)) and os.path.isfile(handoff):
        found.append((os.path.getmtime(handoff), STAGES.index("6_final"), "6_final", handoff))
    if not found:
        raise Failure(f"{level} has no layout DEF in {results_dir(level)}")
    _, _, stage, path = max(found)
    if wanted == "final" and stage != "6_final":
        raise Failure(f"{level} has no final layout: its newest DEF is {os.path.basename(path)}")
    return stage, path


# NETLIST AND PARASITICS

def signoff_extraction(level, layout):
    """Netlist and SPEF files of the newest sign-off run of the level that is not older than its layout."""
    runs = []
    config = SIGNOFF_CONFIGS[(level, variant(level))]
    for run in glob.glob(os.path.join(BUILD_DIR, "signoff", f"{config}*")):
        if signoff_config(os.path.basename(run)) != config:
            continue
        netlist = os.path.join(run, "layout", "final.v")
        spefs = {corner: os.path.join(run, "parasitics", f"{name}.spef") for corner, (name, _) in CORNERS.items()}
        files = [netlist] + list(spefs.values())
        if all(os.path.isfile(path) for path in files) and \
                min(os.path.getmtime(path) for path in files) >= os.path.getmtime(layout):
            runs.append((os.path.getmtime(netlist), run, netlist, spefs))
    if not runs:
        return None
    _, run, netlist, spefs = max(runs)
    return {"netlist": netlist, "spef": spefs,
            "source": f"sign-off's extraction in {os.path.relpath(run, PROJECT_DIR)}"}


def level_parasitics(level, wanted, tool, work):
    """The level's netlist and a SPEF for each corner, from the best source that its layout has.

    A final layout takes sign-off's own extraction at each corner, or else the
    flow's single 6_final.spef for both. An earlier stage has its netlist
    written from the DEF and its wires estimated from the placement with the
    flow's layer values, which are fitted to sign-off's extraction, the same
    for both corners.
    """
    stage, layout = current_layout(level, wanted)
    if stage == "6_final":
        extraction = signoff_extraction(level, layout)
        if extraction:
            return dict(extraction, stage=stage, layout=layout)
        netlist = os.path.join(results_dir(level), "6_final.v")
        spef = os.path.join(results_dir(level), "6_final.spef")
        if os.path.isfile(netlist) and os.path.isfile(spef):
            return {"stage": stage, "layout": layout, "netlist": netlist, "spef": {corner: spef for corner in CORNERS},
                    "source": "the flow's 6_final.spef, one extraction for both corners"}
        if wanted == "final":
            raise Failure(f"{level}: the final layout has no extracted parasitics, neither sign-off's nor the flow's")

    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{level}_{stage}.v")
    spef = os.path.join(work, f"{level}_{stage}.spef")
    if not all(os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(layout) for path in (netlist, spef)):
        run_session(tool, "estimate_parasitics.tcl", {
            "LAYOUT_LEFS": " ".join(lefs(level)),
            "LAYOUT_LIBERTY": " ".join(require(CORNERS["slow"][1])),
            "LAYOUT_DEF": layout,
            "LAYER_RC_FILE": os.path.join(PROJECT_DIR, "flow", "layer_rc.tcl"),
            "ESTIMATE_NETLIST": netlist,
            "ESTIMATE_SPEF": spef,
        }, os.path.join(work, f"{level}_{stage}_estimate.log"), {})
    return {"stage": stage, "layout": layout, "netlist": netlist, "spef": {corner: spef for corner in CORNERS},
            "source": f"wires estimated from {os.path.basename(layout)}, the same for both corners"}


# TOOL SESSIONS
# Without a tool named, the flat timing runs in OpenSTA, which links a design
# from Liberty alone, and the sessions on a layout run in OpenROAD. Every
# session runs on four threads, as the flow does, so that results repeat.
OPEN_TOOLS = {"timing": "sta -no_init -no_splash", "layout": "openroad -no_init -no_splash"}
TIMING_SCRIPTS = ("flat_timing.tcl", "insertion_delay.tcl", "sram_leads.tcl")
THREADS = 4


def run_session(tool, script, variables, log, results):
    """Run one of the Tcl scripts beside this file and return its RESULT lines as (name, values).

    results maps the name of every RESULT line that the script may print to
    the kinds of its values, a letter each: n for a number, w for a word. The
    script's last line must be 'RESULT done'. An error from the tool, a crash,
    or a RESULT line of another form fails.
    """
    role = "timing" if script in TIMING_SCRIPTS else "layout"
    command = (tool or OPEN_TOOLS[role]).split() + ["-threads", str(THREADS), "-exit",
                                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), script)]
    with open(log, "w") as output:
        status = subprocess.run(command, env=dict(os.environ, **variables), stdout=output,
                                stderr=subprocess.STDOUT, cwd=os.path.dirname(log)).returncode
    with open(log) as output:
        lines = output.read().splitlines()
    if status != 0:
        raise Failure(f"{script} stopped with exit status {status} (log {log}): {' / '.join(lines[-3:])}")
    errors = [line for line in lines if re.match(r"^(\[ERROR|Error)", line)]
    if errors:
        raise Failure(f"{script}: {errors[0]} (log {log})")

    kinds = dict(results, done="")
    found = []
    for line in lines:
        if not line.startswith("RESULT"):
            continue
        words = line.split()[1:]
        try:
            shape = kinds[words[0]]
            if len(words) - 1 != len(shape):
                raise ValueError
            values = [float(word) if kind == "n" else word for kind, word in zip(shape, words[1:])]
        except (IndexError, KeyError, ValueError):
            raise Failure(f"{script}: unparsed result line '{line}' (log {log})") from None
        found.append((words[0], values))
    if not found or found[-1][0] != "done":
        raise Failure(f"{script} did not finish its reports (log {log})")
    return found[:-1]


def common_options(parser, tool=True):
    parser.add_argument("--stage", choices=("final", "latest"), default="final",
                        help="final layouts only, or each level's newest layout, with estimated wires before the final")
    parser.add_argument("--build", default=BUILD_DIR, help="tree of the flow's and sign-off's results")
    parser.add_argument("--variant", choices=("base", "eco", "nw") + GRADES, default="base",
                        help="the top's layout: the base, an ECO of it, or the derivative with the notch at the"
                             " north-west; or both levels of the two-bank grade (b2)")
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "own_checks"),
                        help="folder for the summary and the tool's logs")
    if tool:
        parser.add_argument("--tool", help="command of a tool that both times and reads layouts"
                                            " (default: OpenSTA for timing, OpenROAD for layouts)")


def variant_option(parser):
    """The set of levels of a script that writes or reads hand-off views."""
    parser.add_argument("--variant", choices=("base", "nw") + GRADES, default="base",
                        help="set of levels: release 1.6's (base, nw) or a grade's, whose constraints and SRAMs it takes")


def parse_options(parser):
    global BUILD_DIR, VARIANT
    args = parser.parse_args()
    BUILD_DIR = os.path.abspath(args.build)
    select_variant(args.variant)
    args.out = os.path.abspath(args.out)
    return args


def select_variant(name):
    global VARIANT
    VARIANT = name
    select_corners()


class Summary:
    """Lines of one check, printed and kept in a file that the documents can quote."""

    def __init__(self, path):
        # A summary left from an earlier run must not stand for one that crashes.
        if os.path.exists(path):
            os.remove(path)
        self.path = path
        self.lines = []
        self.passed = 0
        self.failed = 0

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def verdict(self, ok, text):
        self.passed += ok
        self.failed += not ok
        self.note(f"{'PASS' if ok else 'FAIL'} {text}")

    def close(self, title):
        """Write the closing count and the file; the exit status follows the failures."""
        if not self.passed and not self.failed:
            self.verdict(False, "nothing was checked")
        self.note(f"{title}: {self.passed} passed, {self.failed} failed")
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path, "w") as summary:
            summary.write("\n".join(self.lines) + "\n")
        return 1 if self.failed else 0
