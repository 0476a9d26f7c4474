# tamarind-rhc

tamarind-rhc is the resist heating correction engine of a VSB mask writer's datapath ASIC, in IHP
SG13G2 at 137.5 MHz. It keeps a 128 x 128 grid of 16-bit resist temperatures in SRAM, corrects the
dose of every 64-bit shot from the interpolated temperature under it, adds the shot's heat to the
grid, and runs a four-neighbour diffusion step after each group of shots. The core clock comes from
an on-chip PLL (25 MHz reference times 5.5). The design is hardened as four identical partitions
(`rhc_stripe`, four 256x64 SRAM banks each) under an L-shaped top (`rhc_top`) that holds the shot
buffer, the dispatcher, the dose scaling, the register port and the PLL.

![Routed top level](doc/images/rhc_top_routed.png)

## Status

The design is **not signed off**. Both levels were taken from a clean synthesis to GDS by the committed scripts, and the
sign-off command passes at each level on its own: **SIGNOFF PASS** for `rhc_stripe` and for `rhc_top`
(run r09, excerpts in `signoff/reports/`). The design is still not signed off as a whole,
because two of the project's own checks stay open in `signoff/pending`:

- partition utilization is 54.2% on the routed partition against 52% +- 2 (52.2% at placement);
- `core_clk_out` is tapped at the output registers' mean arrival, and the neighbour's own clock
  tree insertion after that pin is not compensated (no lead is specified yet).

RTL freeze is declared in the specification, section RTL freeze. `make signoff` has not yet been
run as one command from a clean checkout; its steps were run one by one on the final layouts. The results below come from the
whole sign-off runs of r09 and the own checks run on the same layouts, at commit b71b6fa.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C) | 7.273 ns | setup slack +0.936 ns partition, +1.009 ns top | sign-off r09 |
| hold at the fast corner, both modes | >= 0 | +0.103 ns partition, +0.052 ns top | sign-off r09 |
| flat timing across both levels, extracted | >= 0 | setup +0.936 ns, hold +0.065 ns (func); +5.801 / +0.065 ns (shift) | flat_timing r09 |
| uncertainty setup / hold | 220 / 50 ps | in every mode's SDC | sign-off sdc |
| shot input, ready | 3.3 ns in, 3.3 ns out | met, from the port registers' mean arrival | sign-off sdc, slack |
| corrected output, ready | 2.9 ns out, 2.9 ns in | met | sign-off sdc, slack |
| register port | 20 ns | met | sign-off sdc, slack |
| port registers' spread | 300 ps | 77 ps (core), 13 ps (ref) | sign-off clocks |
| insertion, PLL output to any flop or SRAM | 5.1 ns | 2.081 ns (top 0.73, partition 1.39) | insertion_delay |
| static IR drop per rail, each level's share | 1.0% | 0.028% partition; 0.063% VDD, 0.015% VDDA top | sign-off ir |
| VDDA drop at the PLL | 12 mV | 0.198 mV | pll_checks |
| PLL halo free of signal routing | 25 um | 0 nets | pll_checks |
| partition utilization | 52% | **54.2%** (52.2% placed) | channel_check |
| plain channels between partitions | 50 um | 20 um | channel_check |
| sustained rate, 4,096-shot groups | 0.75 shots/cycle | 0.835 | bench workload |
| diffusion step | 1,100 cycles | 1,056 | bench workload |
| latency from the buffer to the output | 16 cycles | 15 | bench workload |
| cells, partition / top | about 17,000 / 12,000 | 15,478 / 13,917 (buffers and ties aside) | sign-off size |
| coverage, lines / branches | 90% | 100% / 99.65% top, 100% / 100% partition | sign-off coverage |
| mutants, all / control | 85% / 70% | 86.7% / 90% top, 93.3% / 95% partition | sign-off mutants |
| DRC, LVS, antennas, router | 0 | 0 at both levels | sign-off drc, lvs, antenna, routing |

The partition is 1,620.48 x 627.48 um; the top is an L-shaped die of 3,637.92 x 1,655.64 um
(bounding box) with the notch at the north-east. Power on the workload is 26.3 mW a partition and
156.0 mW for the whole design at the typical corner (SRAM power from the kit's Liberty). The top's
extra DRC rules run only at the partition level, as at a release (`signoff/rhc_top.toml`,
section DECKS).

## Building

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of both levels and the project's own checks |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/` |
| `make own-checks` | flat timing, insertion delay, PLL halo and supply, partition utilization and channels |
| `make scan-shift-sim` | shifts a pattern through every scan chain of both routed levels |

The build folder `build/` may be a link to a larger disk. Every stage is redone when the content
of its inputs changes.

Required tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` counts
as signed off), and the synthesis, place-and-route, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator, Yosys, KLayout and Python 3 with pytest are also used.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench and the partition's own bench |
| `model/` | the bit-exact reference model, its unit tests and the vector generator |
| `tests/cases/` | model-made test vectors (generated by `model/make_cases.py`) |
| `constraints/` | SDC by level and mode (func, shift) and the layout's constraint sets |
| `flow/` | floorplan, grid, placement, clock tree, routing and scan scripts and settings |
| `views/` | the PLL's LEF, Liberty and behavioural model, and their generator |
| `scripts/` | the project's own checks and build helpers |
| `signoff/` | sign-off configuration of each level, open items and report excerpts |
| `designs/` | the design descriptions read by sign-off |
| `doc/` | specification, interface, review table and pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).
The integration notes for the chip team are in [doc/integration.rst](doc/integration.rst).
