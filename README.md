# tamarind-rhc

tamarind-rhc is the resist heating correction engine of a VSB mask writer's datapath ASIC, in IHP
SG13G2 at 162.5 MHz. It keeps a 128 x 128 grid of 16-bit resist temperatures in SRAM, corrects the
dose of every 64-bit shot from the interpolated temperature under it, adds the shot's heat to the
grid, and runs a four-neighbour diffusion step after each group of shots. The core clock comes from
an on-chip PLL (25 MHz reference times 13 / 2). At 0.835 shots a cycle the engine sustains about
135.7 million shots a second, against release 1.2's 114.8 million at 137.5 MHz. The design is
hardened as four identical partitions (`rhc_stripe`, four 256x64 SRAM banks each) under an
L-shaped top (`rhc_top`) that holds the shot buffer, the dispatcher, the dose scaling, the register
port and the PLL.

![Routed top level of release 1.6, run r49](doc/images/rhc_top_routed.png)

## Status

Release 1.7 adds a cheaper grade of the engine, built from the same RTL and scripts with settings
(`RHC_TWO_BANKS`, `RHC_STENCIL_CELLS`, `RHC_PLL_FB_DIV` in each level's design description): two
512x64 banks a partition, 12 SRAM macros in all against 20, two stencil cells a cycle and
137.5 MHz, as the levels `rhc_stripe_b2` and `rhc_top_b2` (specification, section Release 1.7).
Release 1.6's three levels stay as they are: at their settings the RTL synthesizes to their
netlists byte for byte (run r52), and `make release RELEASE=1.6` gives run r51's DEFs and SIGNOFF
PASS (run r53). **The two-bank grade is not signed off by a release run**: its layouts meet their
targets and its benches carry the grade's expectations (run r55), but no release run of all five
levels from a clean clone was made (see below).

![The two-bank grade's top, routed, run r54](doc/images/rhc_top_b2_routed.png)

![The two-bank partition, routed, run r54: both banks along the north edge](doc/images/rhc_stripe_b2_routed.png)

| Target | `rhc_top` (release 1.6, run r51) | `rhc_top_b2` (runs r54, r55) |
|---|---|---|
| SRAM macros | 20 | 12 |
| core clock | 162.5 MHz | 137.5 MHz |
| rate, step, latency (bench) | 0.835, 1,056 cycles, 15 | 0.729 (goal 0.624), 2,090 cycles (limit 2,200), 15 |
| partition outline (bound) | 961,690 um2 (1,000,000) | 771,806 um2 (830,000) |
| top bounding box (bound) | 5,759,022 um2 (5,880,000) | 4,994,405 um2 (5,300,000) |
| spine, notch | 352.32 um, 1,620.48 x 393.12 um | 408.96 um, 1,620.48 x 393.12 um |
| partition setup / hold | +0.589 / +0.073 ns | +0.569 / +0.075 ns (timing and layout groups, run r54) |
| top setup / hold | +0.488 / +0.039 ns | +1.02 / +0.023 ns (flow's final report, run r54) |
| SRAM lead, slow | 0.32 to 0.35 ns (0.20 to 0.80) | 0.548 to 0.555 ns (0.47 to 0.80) |
| forwarded clock leads, worst miss | 0.020 ns | 0.010 ns |
| partition global-route overflow | 38 tracks | 5 tracks |

| Partition unit (routed standard cells, um2) | Release 1.6 (r53) | Two-bank (r55) |
|---|---|---|
| banks | 49,835 | 31,508 |
| shot unit | 76,855 | 66,354 |
| line buffers | 35,991 | 35,063 |
| stencil lanes | 98,081 | 50,148 |
| stencil other | 19,760 | 33,441 |
| clock tree | 9,025 | 6,350 |
| ports, spares and other | 12,632 | 10,602 |
| **total** | **302,179** | **233,467** |

Closed in release 1.7 (commit dbbfd9c and earlier): the grade's specification and its review
(B2-1 to B2-7, B2R-1 to B2R-3), the RTL by settings with the cycle-6 synthesis trial (run r52),
both b2 layouts inside their area bounds with every own check passing on them (run r54), release
1.6 rebuilt (run r53), and run r48's overflow map redrawn so that it reads the 38 tracks of the
text. The benches follow the bank setting (commit e817256): at the two-bank setting the partition
covers 99.1% of lines and 98.8% of branches and catches 29 of 30 mutants and 16 of 20 control
mutants (run r55). `rhc_stripe_b2` has SIGNOFF PASS (run r55); `rhc_top_b2` passes 28 checks but
catches 25 of 30 mutants at the two-bank setting (83.3% against 85%), listed in
`signoff/pending`. Still open: the release run of all five levels from a clean clone, the kit's
extra DRC rules and `make views-b2` on the final two-bank top, and CI's time with the grade's
steps added.

Release 1.6 is the same engine in less silicon: the partition is 961,690 um2 (release 1.5:
1,053,571) and each top's bounding box 5,759,022 um2 (6,151,672), under the goals of 1,000,000
and 5,880,000 um2, at the same function, cycle counts, clock and 52% partition utilization.
Run r51, `make signoff SIGNOFF_ARGS="-j 8 --release"` in a clean clone at commit 7369a85, gave
**SIGNOFF PASS** for `rhc_stripe`, `rhc_top` and `rhc_top_nw`, with all 15 of its steps passing,
and `make views` there passed the hand-off check of both sets (65 of 65 and 21 of 21 items each).
CI passed 14 of 14 steps in 10.4 minutes at that commit. The record is
`runs/r51_release_1_6.rst`, and excerpts of its reports are in `signoff/reports/`. Later commits
change only records, documents, pictures and report excerpts.

- The partition's diffusion stencil reads its centre row again from the two banks that each sweep
  leaves idle, in place of a 512-flop line buffer; the top's word store takes back each shot's new
  dose, so the output queue holds no dose; synthesis runs at high effort (specification, section
  Release 1.6). The partition's routed cells fell by 13.1% and the top's own placed cells by 3.5%.
- Setup slack is +0.589 ns in the partition, +0.488 ns in `rhc_top` and +0.490 ns in
  `rhc_top_nw`; hold +0.073, +0.039 and +0.031 ns; flat timing +0.488 / +0.048 and +0.489 / +0.032
  ns. Every own check passes on both tops (run r49).
- Power rose to 18.49 mW a partition and 113.9 mW in all (goals 23.9 and 141.6), because each
  step now reads every row twice.
- Still open: global routing ends 3 and 8 tracks over the router's reserve at the tops and 38 at
  the partition, none short of raw tracks; core_clk_out_in's leads are 0.019 and 0.020 ns off the
  interface's, 0.010 ns inside the tolerance (specification, Limitations and open items).

Release 1.5 is rebuilt from its commit by `make release RELEASE=1.5`; run r50 did so and got run
r45's three final DEFs byte for byte, with SIGNOFF PASS at all three levels. Release 1.4 (run
r44) and releases 1.0 to 1.3 stay buildable the same way (section Building).

## Release 1.6

![The partition of release 1.6, routed, run r48](doc/images/rhc_stripe_routed.png)

- Breakdown first. Run r46 took release 1.5's routed area apart by unit and cell class
  (`scripts/area_breakdown.py`) and tried four levers on the partition. Repair buffers are mostly
  the slew, capacitance and fanout repair that a fanout limit of 8 asks for, downsizing found no
  cell above its smallest drive, and the repair gave every macro pin its own tie cell again when a
  hook shared them. Only high-effort synthesis recovered area (3,924 and 1,584 um2).
- The split. Of the plan's two ways to meet both goals, the 161-row partitions needed 7% of the
  top's own cells and the changes on offer gave under 4%, so the partitions take as many rows as
  their cells need and the spine keeps its density (design review, AR16-1).
- The stencil. Row j-1's banks are idle in sweep j, so the centre row is read there in the slot
  that uses each word (11 reads a sweep, design review AR16-7), and only the north row stays in
  flops: 528 flops fewer. The step's 1,056 cycles and every port are unchanged (run r47).
- The word store. Each entry's dose field takes the new dose in cycle 14 through a write-back
  counter of its own, and the port register takes the whole word from the store; the output queue
  keeps its time stamps. The interpolation reads its fraction from the temperature register.
- The layout. The partition's band is 15 rows shorter; its placement density is 0.52 to spread
  the stencil's hub, which halved its global-route overflow and gave 0.1 ns of setup (run r48).
  Both tops are built by the same scripts on the new partition, and the floorplan check in CI holds
  the notch at release 1.5's 1,620.48 x 393.12 um.
- Reviews. Two reviewers worked the plan before any RTL (AR16-1 to AR16-10) and a third the
  stencil's final schedule (AR16-11 to AR16-14); the bench, model and vectors are locked and
  unchanged, and the two survivors in changed logic are listed with their reasons.

| Unit (routed standard cells, um2) | Release 1.5 (r45) | Release 1.6 (r48, r49) | Change |
|---|---|---|---|
| partition: banks | 49,199 | 49,835 | +1.3% |
| partition: shot unit | 77,575 | 76,855 | -0.9% |
| partition: line buffers | 75,049 | 35,991 | -52.0% |
| partition: stencil lanes | 101,750 | 98,081 | -3.6% |
| partition: stencil other | 21,391 | 19,760 | -7.6% |
| partition: clock tree | 10,721 | 9,025 | -15.8% |
| partition: ports, spares and other | 12,019 | 12,632 | +5.1% |
| **partition total** | **347,703** | **302,179** | **-13.1%** |
| top: shot buffer | 63,779 | 63,040 | -1.2% |
| top: dispatch | 30,495 | 30,240 | -0.8% |
| top: dose scaling and delay line | 181,774 | 193,302 | +6.3% |
| top: output queue | 72,277 | 51,996 | -28.1% |
| top: links | 54,147 | 53,394 | -1.4% |
| top: registers | 18,017 | 18,469 | +2.5% |
| top: clock tree | 17,892 | 16,604 | -7.2% |
| top: partitions' diodes, PLL ties, ports, spares and other | 7,829 | 7,582 | -3.2% |
| **top total (`rhc_top`)** | **446,211** | **434,626** | **-2.6%** |

The figures come from sign-off's netlists of release 1.5 (run r45) and of commit 7369a85 (runs r48
and r49), by `scripts/area_breakdown.py`; by class they are in the records of runs r48 and r49.

## Release 1.5

![The derivative top rhc_top_nw as release 1.6 lays it out, routed, run r49](doc/images/rhc_top_nw_routed.png)

- The fold. STATUS[4] DOSE_CLAMPED is in `rtl/`, `tb/`, `model/` and `tests/cases`, equal file for
  file to release 1.4's patched copy, and the bench runs `+test=dose_clamped` as its own. A stronger
  check of that run, writing CTRL.READOUT against a clamping shot at twelve offsets, kills the
  three of 23 hand-made mutants of the fold that the folded bench missed; coverage and mutants are
  release 1.4's figures (run r39). `eco/dose_clamped.patch` and the ECO stage stay for `make
  release RELEASE=1.4` and have left `make signoff` and CI.
- The rename. `core_clk_out_west` is `core_clk_out_in` in the RTL, constraints, scripts, benches
  and documents, since a port name may not state an edge; the integration notes list it.
- Parasitics. The flow's wire and via values are fitted to sign-off's own extraction of routed
  layouts (`scripts/fit_layer_rc.py`, generating `flow/layer_rc.tcl`), and its final extraction
  takes sign-off's rules and via resistances. The partition's worst path now reads within 0.03 ns of
  sign-off at the flow's extraction, against 0.29 ns before, and the partition repairs with no
  margin (run r40).
- Setup at the top. Release 1.4's worst paths, by class, were moved by the shot input region's free
  rows and by an output queue that the placer had put at the spine's south end, and the repair
  behind the clock tree was taken back whole (run r42). The queue's control, clock gates and output
  port registers are now held beside the notch wall's pins, and the repair is kept (run r43).
- Forwarded clocks. Each line ends in a receiver, a trim stage of four one-slot cells and the port
  buffer; the trim swaps the stage's masters in place on sign-off's extraction at three corners and
  routes only the stage's own nets (runs r41, r43).
- Global routing. The band is 15 um taller, the top's TopMetal1 straps stand at twice the pitch,
  since their via stacks closed the spine's vertical tracks, the pockets beside the PLL halo hold no
  cells, and less of Metal2 and Metal3 is held back. The overflow fell from 63 and 77 tracks to 7
  and 8, each one track over the reserve (run r43).
- The derivative top. `rhc_top_nw` is built by the same scripts with `NOTCH_CORNER = nw`, as a
  variant of the top's flow, from the same partition (DEF `2b776efe`). Its plan was reviewed before
  its layout (design review, cases NW-1 to NW-12), and it has its own sign-off configuration on the
  locked limits, own checks, scan shift and reset X check, floorplan check in CI, and hand-off views
  under `build/handoff_nw`.

## Release 1.4

![Spare groups on the top of release 1.6, run r49](doc/images/rhc_top_spares.png)

- Spares. Each level carries groups of 16 spare cells: a scan flop with reset of the design's own
  type, two NAND2 and two NOR2, an A21OI, an O21AI, a MUX2, an XOR2, an X1 inverter, an X2 buffer,
  an X4 inverter or X8 buffer in turn, three tie-low cells holding every input and a tie-high
  holding the flop's reset. The flop is stitched into the nearest scan chain and is a leaf of the
  core tree, so an ECO changes only its D and reset. Groups are placed by a greedy cover of the
  level's logic after the first global placement, so that every logic cell lies within 180 um of
  a group, a reach derived from 10% of the period for a spare's wires (specification, section
  Release 1.4). `scripts/spare_reach` holds the reach on the final DEFs. The partition has 21
  groups (336 cells, 1.7% of its cells, farthest logic cell 169.5 um), the top 28 (448 cells,
  2.3%, farthest 176.5 um); the top's share is above the 1 to 2% aimed at, because its logic is a
  narrow spine and arm. The partition's outline counts the groups and stays at 52.3%.
- The change. STATUS[4] DOSE_CLAMPED is set when the correction clamps a shot's dose to 0xFFFF
  outside readout mode, at the dose stage (cycle 14), so it reads 1 no later than the shot's
  transfer; any write to STATUS clears it, a set beats a clear in the same cycle, and core reset
  clears it (interface specification, section Registers). The RTL, model, vectors and bench change
  as one patch, `eco/dose_clamped.patch`, applied to a copy, so the base builds from unchanged
  files.
- The ECO. `eco/dose_clamped.spares` states the new logic in the spares' kinds;
  `scripts/eco_spares.py` takes from the layout every net that it already has (the clamp, the
  STATUS decode, the write and read strobes), maps the remaining seven gates and the flop onto the
  nearest free spares, and `flow/rhc_top/eco_metal.tcl` routes only the 23 changed nets with every
  other net held. No cell is added, moved, resized or removed, and the fill stays. The masks that
  change are Metal1 to Metal5 and Via1 to Via4; Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
  unchanged, as sign-off's frozen table holds (run r37).
- Release 1.3's open items: `core_clk_out`'s line now runs without a repeater, so that a larger
  share of its delay is wire and it scales from slow to fast as the leads do (run r33); the shot
  input region no longer pushes its port buffers, ties and drivers against its edge, which
  removed the overflow there (run r34). In run r38 `core_clk_out`'s leads are
  inside at every corner (1.356 / 0.864 / 0.586 ns). The top's global routing still ends with 67
  tracks of overflow spread over the band and the spine, none on an edge short of real tracks, and
  detailed routing clears them; that item stays open (specification, Limitations and open items).

| ECO figure | Goal | Release 1.4 (run r38) |
|---|---|---|
| cells added, moved, resized, removed | 0 | 0, 0, 0, 0 |
| nets routed again | at most 32 | 23 |
| cells, fill, ports, pins, pin order, outline | unchanged | unchanged |
| layers held | Cont, TopVia1 to TopMetal2 | unchanged |
| spares used, farthest from a cell that each joins | within reach of some cell | 8; nearest cell 1.9 to 160.7 um, longest run 381.5 um |
| setup slack, func slow, base / ECO | >= 0 | +0.010 / +0.010 ns |
| hold slack, fast, base / ECO | >= 0 | +0.068 / +0.068 ns |
| equivalence with the resynthesized changed RTL | proved | 6 of 6 items |
| ECO bench on the patched RTL | pass | 10 of 10 runs; coverage 99.5% / 99.0%; mutants 90% / 85% |

## Release 1.3

Release 1.3 keeps release 1.2's RTL, function, rate, step time and latency in cycles, outline and
power goals, and runs the core at 6.154 ns. The specification's section Release 1.3 lists the
changes, and the records of runs r25 to r32 the work:

- The header `rtl/rhc_pll_ratio.svh` ties the PLL's dividers to 13 and 2, synthesis takes the design
  description's defines as the benches do, and the netlist ties 13 and 2 (run r26). The constraints
  state the core period once per level (`constraints/rhc_stripe.func.sdc`,
  `constraints/rhc_top.period.sdc`) and derive every budget from it; the bound on crossings and
  asynchronous inputs is 95% of the period, 5.846 ns.
- Each SRAM is clocked from the net of its read capture gate, so the read gets its lead from the
  structure, and the shot buffer's capture flops sit at their A_DOUT pins. `scripts/sram_leads`,
  a step of `make signoff`, holds every macro's lead to 0.20 to 0.80 ns at the slow corner and
  0.05 to 0.40 ns at the fast one on sign-off's extraction (runs r27 to r29).
- The top's tree hangs behind a root delay chosen with the forwarded clock lines, and the lines
  are trimmed on sign-off's own extraction of the routed top (runs r28, r29, r32).
- scan_en is timed in the layout within one core period with 10% outside, and the integration
  notes state when a tester may change it.
- The PLL's views draw VDDA and VSSA 20 um wide, within the kit's 30 um for TopMetal2 without
  slits, and the kit's extra rules pass on both levels' GDS (runs r29, r31, r32).
- The activity check covers the top's 123 clock gates and the shot buffer's macros (run r25).
- A review of the grade's plan found cases GR-1 to GR-10 (`doc/design_review.rst`).

| Power on the workload, typical corner (mW) | Goal | Release 1.2 (r30, 137.5 MHz) | Release 1.3 (r32, 162.5 MHz) |
|---|---|---|---|
| partition, each | 23.9 | 13.508 | 15.688 (+16.1%) |
| whole design (four partitions, the top's cells, the PLL's 4.8) | 141.6 | 89.079 | 102.957 (+15.6%) |
| energy per shot on the workload (12,288 shots) | | 0.924 nJ (127.40 us) | 0.918 nJ (109.52 us) |

Power rises with the clock, by 10 to 20% in every unit, and the energy per shot stays the same to
within 1%. The tables by unit are in the specification's section Power.

Open in release 1.3: `core_clk_out`'s fast lead (above). Closed: the grade's dividers in the
netlist, the constraints' single period, the SRAM read by structure, `core_clk_out_west`'s leads,
the word store (buffered selects, no RTL change), scan_en in the layout and against the tester's
window (flat timing's scan_en pass), the PLL's supply pins with the kit's extra rules on both
levels, the top timed by the grade's own partition views, the traced power-density peaks, and the
top's clock gates in the activity check.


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
Outside a release they ran at the partition level only, where they passed in run r11; run r23
later ran them on release 1.2's top as well (section Release 1.2). Commit 4ce4179, the one after e3583ca, changed
documents and records only; the commits that followed, up to 2cfcf59, made release 1.1.

## Release 1.1

Release 1.1 is commit 2cfcf59, built, signed off and handed over by run r17
(`runs/r17_release_1_1.rst`); run r16 (`runs/r16_eco_release_1_1.rst`) records how the ECO was
made. The change was one patch, `eco/diffusion_limit.patch` at that commit, to the RTL, the bench
and the model, which `make` applied to a copy of the sources under `build/eco/src`, so that release
1.0 still built from unchanged files. Release 1.2 folds it into the sources. A write of DIFFUSION above 64 now sets 64 (interface specification,
section Registers). The ECO (`flow/rhc_top/eco.tcl` at that commit, with the edits found by
`scripts/eco_cone.py`) keeps release 1.0's routed top and adds the new logic beside the register.
Its sign-off configuration `signoff/rhc_top_eco.toml` at that commit took the top's locked limits,
the patched RTL and bench, a frozen table against release 1.0 and goals on what the ECO may change.
Release 1.4 replaced that stage with a metal-only one on spare cells (section Release 1.4).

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

## Release 1.2

Release 1.2 is commit df0028d, built and signed off by run r19 (`runs/r19_release_1_2.rst`); run
r18 (`runs/r18_power_release_1_2.rst`) records the breakdown of release 1.1's power, each change
with its estimated and measured saving, and the trials. Release 1.1's patch is folded into `rtl/`,
`tb/` and `model/`, which equal release 1.1's patched copy file for file, and the bench is release
1.1's, unchanged. The power changes:

- clock gates on every register group that holds its value for some cycles of the workload, one
  for each enable group (19 new ones in each partition and 72 at the top's own logic), with the
  test enable on `scan_en` and every gated flop still on its chain;
- at the top, a shot word store of 19 entries written once and read once, in place of the delay
  line that shifted every shot word beside its partials;
- the shot word to the partitions, the partials and the edge columns held still while their valid
  is low, and the bank's forwarding address taken from the shot unit;
- no SRAM read for a cell of zero weight in a shot.

| Power on the workload, typical corner (mW) | Goal | Release 1.1 (r17) | Release 1.2 (r19) |
|---|---|---|---|
| partition, each | 23.9 | 26.603 | 13.508 (-49.2%) |
| whole design (four partitions, the top's cells, the PLL's 4.8) | 141.6 | 157.375 | 89.079 (-43.4%) |

The workload runs 127.4 us in both releases. The tables by class and unit are in run r19's
record, and the power density pictures of both releases in `doc/images/`. The outline follows the
partition's new cell area at 52% utilization, so release 1.2's partition is 1,620.48 x 642.60 um
and the top 3,587.52 x 1,685.88 um (bounding box); `doc/integration.rst` gives the new pins,
straps and figures. Release 1.1's ECO configuration left `make signoff` and CI; the ECO stage and
its scripts stay in the tree (section Building) and last served run r17.

![Partition power density, release 1.2](doc/images/rhc_stripe_power_release_1_2.png)

The commits after df0028d up to 3f10aef changed documents, records, pictures and report
excerpts, added `scripts/integration_figures.py`, and made `.ci/run` install pytest from the
distribution's package, whose Python refuses pip.

### After release 1.2

The commits from 2ada380 on prepare the benches for a 162.5 MHz speed grade (25 MHz x 13 / 2,
6.154 ns) and record what that grade will need. They change the benches, the specification's
text, sign-off configurations, own checks and records, and add files of their own. Three files
that synthesis reads changed without changing what it builds: `rtl/rhc_top.sv` takes the PLL
dividers as parameters from the new header `rtl/rhc_pll_ratio.svh` (11 and 2 by default), the
synthesis script reads headers from `rtl/`, and the top's description lists that folder. Run r24,
`make signoff` with the release bars from a clean checkout at 604c7fc, gave SIGNOFF PASS at both
levels with release 1.2's netlists and final DEFs byte for byte.

- Run r20: the benches take the PLL ratio from that header, which a design description sets by
  its defines, and check both forwarded clocks against the reference period times OUT_DIV /
  FB_DIV. At 13 / 2 (`make bench GRADE=162mhz`) every run passes with the same rate, step time and
  latency in cycles (0.835, 1,056, 15), and a copy of the top with fixed ties fails.
- Run r21: a new run, `+test=held_resets`, catches top mutant 27, and every other survivor of
  run r19 has its reason in `doc/verification.rst`. A partition bench of our own (`make
  activity-check`) checks the clock gates and macro accesses against the specification's power
  rules, and `make reset-reach` shows that the resets meet every register without reset that a
  survivor names while it holds a value. Both run in `make signoff`.
- Run r22: a placed and routed trial of release 1.2 at 6.154 ns, from new files under
  `flow/trial/` (`make trial-synth`, `make trial-final-rhc_stripe`, and so on), with the worst path
  of each class and the change that would close it. Every functional class meets on the flow's own
  figures (estimates), the SRAM reads only through the clock tree's early arrival at the macros.
- Run r23: the kit's extra DRC rules on release 1.2's GDS (`signoff/rhc_top_extra_rules.toml`).
  The partition passed. The top has two `Slt.c.TM2` markers on the PLL's VDDA and VSSA pins,
  which the PLL's LEF draws 40 um wide on TopMetal2, over the 30 um at which the kit asks for
  slits. They are left to the speed grade's layout (review case SG-5).
- Run r24: release 1.2 again from a clean checkout with the new benches (above). CI now runs both
  levels' bench, coverage and mutant checks side by side and took 15.3 minutes. A first `make
  synth` after a change to an input that both levels share now resynthesizes both, where the
  partition used to follow a call later.

The trial's files (`flow/trial/`, `scripts/trial_constraints.py`) and the second grade's
descriptions (`designs/*_162mhz.json`, `make bench GRADE=162mhz`) left the tree with release 1.3,
whose own flow builds the grade; run r22's record names commit 409f61a, where it ran.

## Targets and results

Release 1.6's figures are from runs r48 and r49, signed off with `--record` and again by the release run r51 from a clean clone (the same DEFs),
beside release 1.5's from run r45. Earlier releases' figures are in their records and sections
above.

| Target | Limit | rhc_top, release 1.6 | rhc_top_nw, release 1.6 | Release 1.5 (r45), rhc_top / rhc_top_nw | Source |
|---|---|---|---|---|---|
| outline, partition / top bounding box | 1,000,000 / 5,880,000 um2 | 961,690 / 5,759,022 um2 (r48, r49) | 961,690 / 5,759,022 um2 | 1,053,571 / 6,151,672 um2 | sign-off goals |
| core clock at the slow corner (1.08 V, 125 C) | 6.154 ns | setup slack +0.589 ns partition (r48), +0.488 ns top (r49) | +0.490 ns top (r49) | +0.509 partition, +0.267 / +0.249 top | sign-off |
| hold at the fast corner, both modes | >= 0 | +0.073 ns partition, +0.039 ns top | +0.031 ns top | +0.069 partition, +0.035 / +0.027 top | sign-off |
| flat timing across both levels, extracted | >= 0 | setup +0.488, hold +0.048 ns (func); +4.546 / +0.055 ns (shift); scan_en +10.08 / +16.90 ns (r49) | +0.489 / +0.032; +4.501 / +0.057; scan_en +11.04 / +16.39 ns | +0.266 / +0.035 and +0.231 / +0.026 (func) | flat_timing |
| forwarded clock leads (slow, typical, fast) | interface +- 0.03 ns | core_clk_out 1.357 / 0.857 / 0.588, core_clk_out_in 0.942 / 0.600 / 0.419 ns (r49) | 1.377 / 0.847 / 0.567, 0.940 / 0.597 / 0.420 ns | within 0.012 ns of the interface | forwarded_clocks |
| insertion, PLL output to any flop or SRAM | 5.1 ns | 3.340 ns (r49) | 3.294 ns | 3.415 / 3.185 ns | insertion_delay |
| static IR drop per rail, each level's share | 1.0% | 0.031% partition (r48), 0.747% top (r49) | 0.228% top | 0.036% partition, 0.330% / 0.245% top | sign-off ir |
| VDDA drop at the PLL, halo free of signals | 12 mV, 25 um | 0.274 mV, 0 nets (r49) | 0.274 mV, 0 nets | 0.274 mV, 0 nets | pll_checks |
| partition utilization, routed | 52% +- 1 | 52.5% (r48) | 52.5% | 52.2% | channel_check |
| plain channels between partitions | 50 um | 20 um (r49) | 20 um | 20 um | channel_check |
| power on the workload, partition / whole design | 23.9 / 141.6 mW | 18.491 / 113.906 mW (r48, r49) | 18.491 / 113.912 mW | 16.172 / 105.312 and 105.637 mW | sign-off power |
| sustained rate, diffusion step, latency | 0.75 shots/cycle, 1,100 cycles, 16 cycles | 0.835, 1,056, 15 (r47, r49) | 0.835, 1,056, 15 | 0.835, 1,056, 15 | bench workload |
| cells, partition / top | about 17,000 / 12,000 | 14,479 / 13,545 logic, buffers and ties aside (r48, r49) | 14,479 / 13,545 | 15,795 / 12,914 | sign-off size |
| spare groups, reach to any logic cell | 180 um | 23 / 28 groups, 177.7 / 173.3 um (r49) | 23 / 28 groups, 177.7 / 170.8 um | 21 / 28 and 27 groups, 169.1 / 178.1 and 168.2 um | spare_reach |
| coverage, lines / branches | 90% | 100% / 100% partition, 99.52% / 99.09% top (r48, r49) | same bench | 100% / 100%, 99.50% / 99.04% | sign-off coverage |
| mutants, all / control | 85% / 70% | 93.3% / 90% partition, 86.7% / 90% top (r48, r49) | same bench | 93.3% / 90%, 90% / 85% | sign-off mutants |
| DRC, LVS, antennas, router | 0 | 0 at both levels (r48, r49); the kit's extra DRC rules pass on the top's GDS (r49) | 0; extra rules pass (r49) | 0; extra rules pass on both tops | sign-off drc, lvs, antenna, routing |
| global route overflow | none | 3 tracks on 3 edges at the top, 38 at the partition, none short of raw tracks (open) | 8 tracks on 7 edges (open) | 7 / 8 tracks, 1 at the partition | the flow's log |
| hand-off views against each level's sign-off timing | 20 ps | 65 of 65 items top, 21 of 21 partition (r51) | 65 of 65, 21 of 21 (r51) | 65 of 65 top, 21 of 21 partition | handoff_check |

The partition is 1,620.48 x 593.46 um. Both tops are L-shaped dies of 3,593.28 x 1,602.72 um
(bounding box), `rhc_top` with the notch at the north-east and `rhc_top_nw` at the north-west,
each with a notch of 1,620.48 x 393.12 um. The top's IR drop rose at the core_clk_out trim stage
beside the notch wall, where the straps end short of the wall (run r49). Sign-off marks the top's
power and IR drop as estimates, because the PLL counts only with the 4.8 mW that the top's
configuration states. SRAM power comes from the kit's Liberty. Sign-off leaves the kit's extra DRC
rules out of a release of over 10,000 cells; they ran apart on both tops' GDS
(`signoff/rhc_top_extra_rules.toml`) and on the partition in its record renewal. Coverage and
mutant figures count the top's bench alone, as a release does. The survivors and their reasons
are in [doc/verification.rst](doc/verification.rst).

## Building

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make signoff` | every level from a clean checkout to GDS: the partition, `rhc_top` and `rhc_top_nw`, the sign-off of each, and the project's own checks on both tops |
| `make views` | hand-off views of the partition and `rhc_top` (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode), the PLL's views, budgets and flat timing reports under `build/handoff/`, the same set for `rhc_top_nw` under `build/handoff_nw/`, then the hand-off check of each |
| `make power-report` | each level's power by class and unit and a map of its power density, from its sign-off, under `build/power/` (`POWER_BEFORE=DIR` compares with an earlier sign-off folder) |
| `make release RELEASE=1.5` (or `1.0` to `1.4`) | rebuilds an earlier release from its recorded commit in a worktree under `build/releases/`, with that commit's own `make signoff`, limits and bench; `make release-views` then runs its `make views`; release 1.2 is the 137.5 MHz part, release 1.3 the 162.5 MHz grade without spares, release 1.4 the grade with spares and its metal-only ECO, release 1.5 the grade with STATUS[4] in the RTL and the derivative top |
| `make bench`, `make verify` | the lock, design description and bench of both levels, with coverage and mutants for `verify` |
| `make activity-check` | the clock gates and macro accesses of both levels against the power rules, on the RTL and the synthesized netlists |
| `make reset-reach` | shows that the core resets meet each register without reset that a surviving mutant names while it holds a value |
| `make layout-classes-rhc_stripe` (or `rhc_top`, `rhc_top_nw`) | the worst path of each class of a level at a stage (`CLASS_STAGE`, default `6_final`) into its reports folder |
| `make own-checks` | flat timing, insertion delay, PLL halo and supply, partition utilization and channels, forwarded clocks' leads, SRAM leads, spare groups and their reach |
| `make scan-shift-sim` | shifts a pattern through every scan chain of both routed levels (`scan-shift-sim-rhc_top_nw` for the derivative) |
| `make layout-eco-rhc_top` | the metal-only ECO stage on the routed top: a change file `ECO_CHANGE` mapped onto spare cells and routed with the other nets held, and a patch `ECO_PATCH` that gives the ECO's sources under `build/eco/src`; release 1.4's change is folded in, so no patch is named by default |
| `make layout-spares-rhc_stripe` (or `rhc_top`, `rhc_top_nw`) | a map of the spare groups and their reach on the level's final layout |
| `make own-checks-nw` | the own checks on `rhc_top_nw` |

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
