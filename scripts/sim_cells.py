import os
import re
import subprocess

# Liberty leaves the clock gates' state tables out of its cell models, so they
# are written here. The enable latch is open while CLK is low.
CLOCK_GATE_MODELS = """\
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK, GATE;
  output GCLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure("missing file: " + ", ".join(missing))


def cell_models(liberty, work):
    require([liberty])
    cells = os.path.join(work, "cells.v")
    gates = os.path.join(work, "clock_gates.v")
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(cells):
        raise Failure("cell models from Liberty failed: " + result.stderr.strip()[-400:])
    with open(gates, "w") as stream:
        stream.write(CLOCK_GATE_MODELS)
    return [cells, gates]


def module_ports(path, module):
    """Ports of a netlist module as (direction, msb, lsb, name); lsb is None for scalars."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path} has no module {module}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    ports = []
    pattern = r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*[;)]"
    for direction, msb, lsb, names in re.findall(pattern, body):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((direction, int(msb) if msb else 0, int(lsb) if lsb else None, name))
    if not ports:
        raise Failure(f"no ports found in module {module} of {path}")
    return ports


def simulate(simulator, filelist, top, log, plusargs=(), timeout=3600):
    require([simulator])
    try:
        result = subprocess.run([simulator, filelist, top, log, *plusargs], timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s")
    text = open(log).read() if os.path.isfile(log) else ""
    return result.returncode, text
