# tamarind-rhc

tamarind-rhc is the resist heating correction engine of a VSB mask writer's datapath ASIC, in IHP
SG13G2 at 137.5 MHz. It keeps a 128 x 128 grid of 16-bit resist temperatures in SRAM, corrects the
dose of every 64-bit shot from the interpolated temperature under it, adds the shot's heat to the
grid, and runs a four-neighbour diffusion step after each group of shots. The core clock comes from
an on-chip PLL, the 25 MHz reference times 11 / 2. At the bench's 0.835 shots a cycle the engine
takes about 114.8 million shots a second (0.78 a cycle, 107 million, in steady state). It is
hardened as four identical partitions (`rhc_stripe`, four 256x64 SRAM banks each) under an L-shaped
top (`rhc_top`) that holds the shot buffer, the dispatcher, the dose scaling, the register port and
the PLL.

![Routed top level, run r57](doc/images/rhc_top_routed.png)

Two more tops are built from the same RTL and scripts: `rhc_top_nw`, with the notch at the
north-west, and the two-bank grade `rhc_top_b2` on `rhc_stripe_b2` (two 512x64 banks a partition,
two stencil cells a cycle, 12 SRAM macros in all), chosen by the defines `RHC_TWO_BANKS` and
`RHC_STENCIL_CELLS` of its design descriptions (specification, section Release 1.7).

## Status

Run r57 signed off all five levels with `--record`: **SIGNOFF PASS** at `rhc_stripe` and
`rhc_stripe_b2` (29 passed each) and at `rhc_top`, `rhc_top_nw` and `rhc_top_b2` (30 passed
each). The tops ran at commit 7717873, on layouts built at commit 2fde4c8, whose layout inputs
did not change after it. Every own check passes on the three tops: flat timing, insertion
delay, PLL halo and supply, partition utilization and channels, forwarded clock leads, SRAM leads and spare reach,
with the scan shift simulation through all 11 chains, the reset X check, the clock gate and macro
activity check of both grades and the resets on held state. `make views` and `make views-b2`
passed the hand-off check of every set (65 of 65 items at each top, 21 of 21 at each partition).
The record is `runs/r57_top_repairs.rst`.

Run r58 repeated the two-bank levels on a new machine from the same layouts, rebuilt byte for byte.
`rhc_stripe_b2` passes (30 passed). `rhc_top_b2` ends **SIGNOFF OPEN** (29 passed, open: mutants) on
one row of `signoff/pending` whose reason starts with 'tool:'. Its mutants catch 25 of 30 over all
modules (83.3% against 85%), because sign-off stops its proof that mutant 14 changes no output at 20
s of CPU time, which `patience` does not raise and which this machine needs about 44 s for. `make
lane-mutant-proof`, the project's own check, proves mutant 14 in its place, and CI runs it. On a
machine that decides the proof in time, as run r57's did, the item passes and the row must go. The
record is `runs/r58_mutant_proof_limit.rst`.

The kit's extra DRC rules, which sign-off leaves out of a design of this size, ran apart on the
three tops' GDS and passed (3 of 3 items each, about 46 minutes a top). Not done in run r57: a
release run of all five levels from a clean clone, so the two-bank grade is not released. `rhc_stripe`'s layout is release 1.6's, rebuilt
byte for byte (DEF `27c6d465`), and `rhc_stripe_b2`'s is rebuilt by run r55's scripts. Excerpts of
the sign-off, own check and hand-off reports are in `signoff/reports/`.

## Targets and results

Figures of run r57 at the three tops; a partition's figure stands where the row names it.

| Target | Limit | `rhc_top` | `rhc_top_nw` | `rhc_top_b2` | Source |
|---|---|---|---|---|---|
| core clock from the PLL | 137.5 MHz (7.273 ns) | 7.272 ns at both forwarded clocks, timed at 6.154 ns | as `rhc_top` | 7.272 ns, timed at 7.273 ns | bench, sign-off |
| setup slack, slow corner | >= 0 | +0.589 ns (partition +0.589) | +0.310 ns | +0.877 ns (partition +0.569) | sign-off slack |
| hold slack, fast corner, both modes | >= 0 | +0.021 ns (partition +0.073) | +0.039 ns | +0.041 ns (partition +0.075) | sign-off slack |
| flat timing across both levels, func setup / hold | >= 0 | +0.586 / +0.021 ns | +0.337 / +0.039 ns | +0.570 / +0.041 ns | flat_timing |
| forwarded clock leads, slow / typical / fast | interface +- 0.03 ns | core_clk_out 1.381 / 0.852 / 0.570, core_clk_out_in 0.956 / 0.592 / 0.403 ns | 1.376 / 0.857 / 0.580, 0.966 / 0.599 / 0.406 ns | 1.370 / 0.864 / 0.582, 0.949 / 0.602 / 0.410 ns | forwarded_clocks |
| insertion, PLL output to any flop or SRAM | 5.1 ns | 3.194 ns | 3.242 ns | 3.236 ns | insertion_delay |
| static IR drop per rail, the top's share | 1.0% | 0.465% (partition 0.031%) | 0.258% | 0.179% (partition 0.031%) | sign-off ir |
| VDDA drop at the PLL, halo free of signals | 12 mV, 25 um | 0.274 mV, 0 nets | 0.274 mV, 0 nets | 0.274 mV, 0 nets | pll_checks |
| partition utilization, routed | 52% +- 1 | 52.5% | 52.5% | 51.4% | channel_check |
| plain channels between partitions | 50 um | 20 um | 20 um | 20 um | channel_check |
| outline, partition / top bounding box | 1,000,000 / 5,880,000 um2 (two banks: 830,000 / 5,300,000) | 961,690 / 5,773,639 um2 | 961,690 / 5,773,639 um2 | 771,806 / 5,012,795 um2 | sign-off goals |
| power on the workload, whole design | 141.6 mW | 110.3 mW (partition 18.76) | 110.2 mW | 93.0 mW (partition 15.39) | sign-off power |
| rate, diffusion step, latency | 0.75 shots/cycle, 1,100 cycles, 16 cycles (two banks: 0.624, 2,200) | 0.835, 1,056, 15 | as `rhc_top` | 0.729, 2,090, 15 | bench workload |
| coverage, lines / branches | 90% | 99.55% / 99.46% | as `rhc_top` | 99.57% / 99.50% | sign-off coverage |
| mutants, all / control | 85% / 70% | 93.3% / 90% (28 of 30) | 93.3% / 90% | 86.7% / 85% (26 of 30); run r58: 83.3% (25 of 30), open on a 'tool:' row | sign-off mutants, lane-mutant-proof |
| spare reach to any logic cell | 180 um | 171.0 um (partition 177.7) | 171.7 um | 169.7 um (partition 176.1) | spare_reach |
| DRC, LVS, antennas, router | 0 | 0; the kit's extra rules pass | 0; extra rules pass | 0; extra rules pass | sign-off drc, lvs, antenna, routing |
| hand-off views against sign-off's timing | 20 ps | 65 of 65, partition 21 of 21 | 65 of 65, 21 of 21 | 65 of 65, 21 of 21 | handoff_check |

Sign-off marks the tops' power and IR drop as estimates, because the PLL counts only with the
4.8 mW that the top's configuration states, and SRAM power comes from the kit's Liberty. Global
routing ends 8, 5 and 16 tracks over the router's reserve at the three tops, none on an edge short
of raw tracks, and detailed routing clears them. The survivors of the mutants and their reasons are
in [doc/verification.rst](doc/verification.rst).

## Releases

Each release is rebuilt from its recorded commit by `make release RELEASE=N`, which runs that
commit's own `make signoff`, limits and bench in a worktree under `build/releases/`.

| Release | Commit | Record | What it is |
|---|---|---|---|
| 1.0 | e3583ca | `runs/r13_release.rst` | the engine at 137.5 MHz |
| 1.1 | 2cfcf59 | `runs/r17_release_1_1.rst` | DIFFUSION limited to 64, as an ECO on release 1.0 |
| 1.2 | df0028d | `runs/r19_release_1_2.rst` | the limit folded in, the power changes |
| 1.3 | 8399745 | `runs/r32_release_1_3.rst` | release 1.2 timed and clocked at 162.5 MHz |
| 1.4 | 0ceebcf | `runs/r38_release_1_4.rst` | spare groups, and STATUS.DOSE_CLAMPED as a metal-only ECO |
| 1.5 | eaec2cc | `runs/r45_release_1_5.rst` | STATUS.DOSE_CLAMPED in the RTL, the derivative top `rhc_top_nw` |
| 1.6 | 7369a85 | `runs/r51_release_1_6.rst` | the same engine in less silicon |

Releases 1.3 to 1.6 ran the core at 162.5 MHz (13 / 2), against the required 137.5 MHz. The
current tree ties 11 / 2 at every top and keeps their 6.154 ns as the timed period of the four-bank
levels. The metal-only ECO stage (`make layout-eco-rhc_top`, `flow/rhc_top/eco_metal.tcl`,
`scripts/eco_spares.py`, `eco/dose_clamped.patch`, `eco/dose_clamped.spares`,
`signoff/rhc_top_eco.toml`) is outside `make signoff` and CI; it runs at commit 0ceebcf, release
1.4. The records of every run are in `runs/`, with the table `runs/runs.csv`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make signoff` | every level from a clean checkout to GDS: both partitions, the three tops, the sign-off of each, and the project's own checks |
| `make views`, `make views-b2` | hand-off views (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode), the PLL's views, budgets and flat timing reports of `rhc_top` and its partition under `build/handoff/`, of `rhc_top_nw` under `build/handoff_nw/` and of the two-bank levels under `build/handoff_b2/`, then the hand-off check of each |
| `make bench`, `make verify` (`-b2`) | the lock, design description and bench of both levels, with coverage and mutants for `verify` |
| `make equivalence` | each partition's placed netlist against its RTL, with scan_en held at 0 |
| `make own-checks` (`-nw`, `-b2`) | flat timing, insertion delay, PLL halo and supply, partition utilization and channels, forwarded clocks' leads, SRAM leads, spare groups and their reach |
| `make scan-shift-sim` (`-rhc_top_nw`, `-rhc_top_b2`) | shifts a pattern through every scan chain of the routed levels |
| `make activity-check` (`-b2`) | the clock gates and macro accesses of both levels against the power rules, on the RTL and the synthesized netlists |
| `make lane-mutant-proof` | proves that the two-bank top's mutant 14, bit 0 of the stencil lane's low partial product inverted, changes no output (`LANE_MUTANT_BIT=8`, a bit that does, makes it fail) |
| `make reset-reach` | shows that the core resets meet each register without reset that a surviving mutant names while it holds a value |
| `make power-report` | each level's power by class and unit and a map of its power density, from its sign-off, under `build/power/` |
| `make release RELEASE=1.6` | rebuilds a release from its recorded commit (table above) |

The build folder `build/` may be a link to a larger disk. Every stage is redone when the content
of its inputs changes.

Required tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` counts
as signed off; where it can't serve the design, the item stays open in `signoff/pending` with a
reason that starts with 'tool:' and a check of the project's own stands in, at present
`make lane-mutant-proof`), and the synthesis, place-and-route, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator, Yosys, KLayout and Python 3 with pytest are also used.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench, the partition's own bench, and the activity benches of both levels and the reset probe that run outside sign-off |
| `model/` | the bit-exact reference model, its unit tests and the vector generator |
| `tests/cases/` | model-made test vectors (generated by `model/make_cases.py`) |
| `constraints/` | SDC by level and mode (func, shift) and the layout's constraint sets |
| `flow/` | floorplan, grid, placement, clock tree, routing and scan scripts and settings |
| `views/` | the PLL's LEF, Liberty and behavioural model, and their generator |
| `scripts/` | the project's own checks and build helpers |
| `signoff/` | sign-off configuration of each level, open items and report excerpts |
| `designs/` | the design descriptions read by sign-off |
| `doc/` | specification, interface, review table, verification and integration notes, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The verification note is
[doc/verification.rst](doc/verification.rst), and the integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst).
