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

The design is **signed off** and released as version 1.1, an ECO of version 1.0 that holds the
DIFFUSION register to 64. Run r17, `make signoff` from a clean checkout at commit 2cfcf59 with the
release bars, rebuilt release 1.0 and gave **SIGNOFF PASS** for `rhc_stripe`, `rhc_top` and the
ECO's configuration `rhc_top_eco`, and every own check passed on both top databases: flat timing
in both modes and corners, the insertion cap, the PLL halo, the VDDA and VSSA drop, partition
utilization and channels, the forwarded clocks' leads, scan shift through every chain and the
four-state reset check. `signoff/pending` lists nothing. Excerpts are in `signoff/reports/`.

## Release 1.0

Release 1.0 is commit e3583ca, built, signed off and handed over by run r13
(`runs/r13_release.rst`). In the same clean checkout `make views` built the 44 hand-off files
listed in `build/handoff/manifest.csv`, and its hand-off check passed all 65 items. The top's
functional Liberty views carry the shot ports' arcs related to the forwarded clocks, and a
shift-mode view of each corner times the scan ports from `scan_clk`; every port slack of the views
was within 0.007 ns of the routed layout.

Closed in this release: the forwarded clocks `core_clk_out` and `core_clk_out_west` with stated
leads, the partition at 52.3% routed utilization, the third review of the clocking (CR-1 to CR-8),
the logic that never acted, and the hand-off views. Open: the kit's extra DRC rules. Sign-off
leaves them out of a release of over 10,000 cells, so run r13 checked neither level with them.
Outside a release they run at the partition level only (`signoff/rhc_top.common.toml`, section
DECKS), and they last passed there in run r11. Commit 4ce4179, the one after e3583ca, changed
documents and records only; the commits that followed, up to 2cfcf59, made release 1.1.

## Release 1.1

Release 1.1 is commit 2cfcf59, built, signed off and handed over by run r17
(`runs/r17_release_1_1.rst`); run r16 (`runs/r16_eco_release_1_1.rst`) records how the ECO was
made. The change was one patch, `eco/diffusion_limit.patch` at that commit, to the RTL, the bench
and the model, which `make` applied to a copy of the sources under `build/eco/src`, so that release
1.0 still built from unchanged files. Release 1.2 folds it into the sources. A write of DIFFUSION above 64 now sets 64 (interface specification,
section Registers). The ECO (`flow/rhc_top/eco.tcl`, with the edits found by
`scripts/eco_cone.py`) keeps release 1.0's routed top and adds the new logic beside the register.
Its sign-off configuration `signoff/rhc_top_eco.toml` at that commit took the top's locked limits,
the patched RTL and bench, a frozen table against release 1.0 and goals on what the ECO may change.
The ECO stage and its scripts stay in the tree for the next change; they last served run r17.

| ECO figure | Goal | Release 1.1 (run r17) |
|---|---|---|
| cells moved, resized, removed | 0 | 0, 0, 0 |
| cells added | at most 8 | 5 |
| nets routed again | at most 24 | 16 |
| ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged |
| setup slack, func slow / hold slack, func fast | >= 0 | +0.564 / +0.079 ns, as release 1.0 |
| flat timing, func setup / hold | >= 0 | +0.563 / +0.051 ns, as release 1.0 |
| coverage of the patched RTL, lines / branches | 90% | 99.47% / 98.96% |
| mutants of the patched RTL, all / control | 85% / 70% | 86.7% / 90% |
| hand-off views against sign-off's timing | 20 ps | top 65 of 65, partition 21 of 21 |

Every own check gives the same figures on the ECO's database as on release 1.0. The lane clamp of
the stencil can no longer act at the top with K at most 64, which lowers the top's line coverage;
`doc/verification.rst` (section Release 1.1 bench) gives the reason. Five cells of release 1.0's
old input logic stay in place without a load, because the ECO removes no cell. At 2cfcf59 `make
views` wrote release 1.1's hand-off views under `build/handoff_eco`, beside release 1.0's under
`build/handoff`. After 2cfcf59, commits 5c8f6d1 to 3abbf16 changed documents and records, and
208f79e added `patch` and `tar` to the packages that `.ci/run` installs; the commits from b420586
on are release 1.2's.

## Targets and results

Figures of release 1.0 from the release run r13 (records in `runs/`); run r17 rebuilt it with the
same DEFs and sign-off figures. Runs r11 and r12 gave the same layout,
timing and own-check figures. Run r11 was not a release and also counted the partition's own
bench in its mutants (19 of 20 in control), and the hand-off check of runs r11 and r12 failed on
the missing core-clock arcs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C) | 7.273 ns | setup slack +0.820 ns partition, +0.564 ns top | sign-off |
| hold at the fast corner, both modes | >= 0 | +0.082 ns partition, +0.079 ns top | sign-off |
| flat timing across both levels, extracted | >= 0 | setup +0.563 ns, hold +0.051 ns (func); +5.796 / +0.051 ns (shift) | flat_timing |
| uncertainty setup / hold | 220 / 50 ps | in every mode's SDC | sign-off sdc |
| shot input, ready | 3.3 ns in, 3.3 ns out | met, from the port registers' mean arrival | sign-off sdc, slack |
| corrected output, ready | 2.9 ns out, 2.9 ns in | met | sign-off sdc, slack |
| register port | 20 ns | met | sign-off sdc, slack |
| port registers' spread | 300 ps | 76 ps (core), 13 ps (ref) | sign-off clocks |
| forwarded clock leads (slow, typical, fast) | interface +- 0.03 ns | core_clk_out 1.371 / 0.860 / 0.582 ns, core_clk_out_west 0.961 / 0.595 / 0.398 ns | forwarded_clocks |
| insertion, PLL output to any flop or SRAM | 5.1 ns | 2.463 ns (top 0.69, partition 1.77) | insertion_delay |
| static IR drop per rail, each level's share | 1.0% | 0.0335% partition; 0.066% VDD, 0.029% VSSA top | sign-off ir |
| VDDA and VSSA drop at the PLL | 12 mV | 0.198 mV | pll_checks |
| PLL halo free of signal routing | 25 um | 0 nets | pll_checks |
| partition utilization, routed | 52% +- 1 | 52.3% (50.4% placed in run r11) | channel_check |
| plain channels between partitions | 50 um | 20 um | channel_check |
| outline, partition / top bounding box | 1,060,000 / 6,230,000 um2 | 1,035,195 / 6,096,732 um2 | sign-off goals |
| sustained rate, 4,096-shot groups | 0.75 shots/cycle | 0.835 | bench workload |
| diffusion step | 1,100 cycles | 1,056 | bench workload |
| latency from the buffer to the output | 16 cycles | 15 | bench workload |
| cells, partition / top | about 17,000 / 12,000 | 15,280 / 13,917 (buffers and ties aside) | sign-off size |
| coverage, lines / branches | 90% | 100% / 99.65% top, 100% / 100% partition | sign-off coverage |
| mutants, all / control | 85% / 70% | 86.7% / 90% top, 93.3% / 85% partition | sign-off mutants |
| DRC, LVS, antennas, router | 0 | 0 at both levels | sign-off drc, lvs, antenna, routing |
| hand-off views against each level's sign-off timing | 20 ps | top 6 ps at most, 65 of 65 items; partition 2 ps, 21 of 21 items (run r15, views from sign-off's SPEF) | handoff_check |

The partition is 1,620.48 x 638.82 um; the top is an L-shaped die of 3,632.64 x 1,678.32 um
(bounding box) with the notch at the north-east. Power on the workload is 26.6 mW a partition and
157.4 mW for the whole design at the typical corner (SRAM power from the kit's Liberty). Sign-off
marks the top's power and IR drop as estimates, because the PLL counts only with the 4.8 mW that
the top's configuration states. The kit's extra DRC rules did not run in r13 at either level, as
sign-off leaves them out of a release of over 10,000 cells. The mutant figures count the top's
bench alone, as a release does, and the survivors and their reasons are in
[doc/verification.rst](doc/verification.rst).

## Building

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of both levels and the project's own checks |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode), the PLL's views, budgets and flat timing reports under `build/handoff/`, then the hand-off check |
| `make power-report` | each level's power by class and unit and a map of its power density, from its sign-off, under `build/power/` (`POWER_BEFORE=DIR` compares with an earlier sign-off folder) |
| `make release RELEASE=1.0` (or `1.1`) | rebuilds an earlier release from its recorded commit in a worktree under `build/releases/`, with that commit's own `make signoff`, limits and bench; `make release-views` then runs its `make views` |
| `make own-checks` | flat timing, insertion delay, PLL halo and supply, partition utilization and channels, forwarded clocks' leads |
| `make scan-shift-sim` | shifts a pattern through every scan chain of both routed levels |
| `make layout-eco-rhc_top ECO_PATCH=... ECO_REGISTERS=...` | the ECO stage on the routed top, for a change given as a patch (last used for release 1.1, run r17) |
| `make own-checks-eco` | the own checks on the ECO's database |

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
| `doc/` | specification, interface, review table, verification and integration notes, pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). The verification note is
[doc/verification.rst](doc/verification.rst), and the integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst).
