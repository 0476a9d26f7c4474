Spare groups at both levels
===========================

Run r35 lays release 1.4's spare groups into both levels of release 1.3 and builds them to the
end with ``make layout-final-rhc_stripe`` and then ``make layout-final-rhc_top`` (the top's target
does not remake a partition whose views exist). The placement step of each level calls
``flow/spare_cells.tcl`` just before detailed placement, at the top after the read capture
placement. The scan stitch runs after the first global placement, before the spares exist, so no
chain takes a spare flop: the partition's chains hold 2,860 flops of its 2,879 scan flops, and
the other 19 are the spare flops.

Placement
---------

Each group holds the plan's 20 cells, named ``spare_<group>_<role>``. The flop's clock pin is on
the net that the tree builder starts from (the ``clk`` port's net in the partition, the scan mux
output at the top), and its D, SCD, SCE and RESET_B are on the group's tie nets. The 29 held
inputs share four tielo cells at 8, 8, 8 and 5 loads. Gates, ties and tie nets are dont_touch,
and the flop is left free. The database refuses to connect a dont_touch cell (ODB-0369), so the
cells are held only once they are wired.

Three things in the plan's placement did not work as written, and the script differs there:

- A centroid can lie on a macro, and a buffer that repair left over a partition or a blockage
  made one group land on the partition and move 692 um in legalization. Cells over macros and
  blockages are left out, and each group takes the place of the member cell nearest the centroid.
- The top's shot input region and capture strips take only their own cells. A group that lands
  in one joins the region and is kept inside its box; otherwise legalization moved it 206 um.
- The top failed the reach at 201.3 um on ``fanout10955``, a buffer that repair added after the
  spares were placed. The groups are now placed for 190 um (``SPARE_MARGIN``) and checked at 200.

The lattice's offset is also chosen, in quarter pitches, for the fewest groups. That took the
partition from 21 groups to 19. The placement logs read:

::

   rhc_stripe  spare cells: 19 groups (19 on the lattice, 0 added), 380 cells, 76 tie nets, beside 19156 logic cells
   rhc_stripe  spare cells: farthest logic cell 189.0 um from a group, placed for 190 um
   rhc_top     spare cells: 27 groups (24 on the lattice, 3 added), 540 cells, 108 tie nets, beside 17138 logic cells
   rhc_top     spare cells: farthest logic cell 187.8 um from a group, placed for 190 um

Reach check
-----------

``scripts/spare_reach`` (own check ``spare-reach``) reads each final DEF. It measures every
standard cell that is not a spare, filler or diode from its centre to the nearest group's box,
and also checks that every group has its 20 cells with the planned masters, that each tie net
reaches only its own group's inputs at 8 loads or fewer, and that no spare output has a load.

::

   rhc_stripe 6_final.def: 19 groups, 380 spare cells, 19886 logic cells, spares 1.9% of the level's cells
   PASS spare reach on rhc_stripe: farthest logic cell _24858_ at 188.4 um from group 17, reach 200 um
   PASS spare groups on rhc_stripe: 19 groups of 20 cells, inputs held by their own ties, outputs unloaded
   rhc_top 6_final.def: 27 groups, 540 spare cells, 19222 logic cells, spares 2.7% of the level's cells
   PASS spare reach on rhc_top: farthest logic cell u_link.g_relay[0].g_pair[2].upward_cell[12]$_DFF_P_ at 183.2 um from group 8, reach 200 um
   PASS spare groups on rhc_top: 27 groups of 20 cells, inputs held by their own ties, outputs unloaded

We saw it fail with a reach of 50 um on the partition (exit 1), and on an earlier layout of the top:

::

   $ scripts/spare_reach --def build/rhc_stripe/final/rhc_stripe.def --level rhc_stripe --reach 50
   FAIL spare reach on rhc_stripe: farthest logic cell g_bank[1].u_bank.capture_data[35]$_DFF_P_ at 167.7 um from group 13, reach 50 um
   FAIL spare reach on rhc_top: farthest logic cell fanout10955 at 201.3 um from group 17, reach 200 um

The maps ``doc/images/rhc_stripe_spares.png`` and ``rhc_top_spares.png`` come from
``make layout-spares-rhc_stripe`` and ``layout-spares-rhc_top``. Our script draws them from the
final DEF, with the groups in red and a 200 um diamond around each. The viewer cannot highlight
instances without its window.

Survival and clock tree
-----------------------

Every planned cell is in both final DEFs with its master, its inputs on its own ties and its
outputs unloaded. Repair, the tree builder, routing, fill and the top's lead trim left them alone.
Every spare flop is a sink of the core tree. The partition's 19 are on 9 leaf nets
(``clknet_leaf_*_clk``) and the top's 27 on 21, each driven by a leaf buffer as the logic's flops
are. Structure and equivalence of the partition's final netlist pass with no entry (structure 6
of 6, equiv 6 of 6), and so do the top's (6 of 6 each). The spare flops, held in reset with
their data tied, have no effect on the proof.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r32)
     - With spares (r35)
   * - partition cells, not fill, spares apart
     - 19,954
     - 19,981 and 380 spares
   * - top cells, not fill, spares apart
     - 19,798
     - 19,845 and 540 spares
   * - partition setup / hold (ns)
     - +0.175 / +0.090
     - +0.261 / +0.073
   * - top setup / hold (ns)
     - +0.182 / +0.069
     - +0.359 / +0.054
   * - partition utilization
     - 52.3%
     - 53.5% (fails 52 +- 1)
   * - final DEF, SHA-256
     - b7f07b72 / a99bcff5
     - 3ef5e478 / aacbac2b

Sign-off's slack and electrical checks pass at both levels (partition 42 and 19 items, top 45
and 19), and the clocks check passes with the spare flops among the sinks (partition 10 of 10, top 16 of
16). The
worst hold is in the top's shift mode, +0.054 ns against +0.069 ns. The top's worst functional
hold is +0.074 ns at the fast corner. ``make own-checks`` passes everything but the partition's
utilization:

::

   flat timing (extracted parasitics): 26 passed, 0 failed
   PASS insertion delay from u_pll/CLK_OUT at the slow corner: 2.438 ns ... (limit 5.1 ns)
   PLL checks: 3 passed, 0 failed
   FAIL partition utilization on rhc_stripe 6_final: 53.5% (cells 349236 um2 over core less macros 652690 um2), target 52 +- 1
   forwarded clocks (extracted parasitics): 6 passed, 0 failed
   SRAM leads (extracted parasitics): 40 passed, 0 failed
   spare reach: 4 passed, 0 failed

The fast lead of core_clk_out, which release 1.3 missed by 0.006 ns, now reads 0.562 ns (table
0.58 +- 0.03). ``make scan-shift-sim`` passes on the routed netlists of both levels, with all 11
of the top's chains intact at their stitched lengths.

What failed
-----------

The partition's utilization fails at 53.5% (349,236 um2 over 652,690 um2). The plan expected
about 12 groups and 52.4%. A diamond covers 80,000 um2, but along the 345 um band each diamond
that touches the logic is kept, and 19 groups was the fewest of 32 lattice offsets. The 19 groups
add 4,627 um2 (0.71 points). The other 0.5 points came from repair, whose cells grew to 344,609
um2 against release 1.3's 340,543 once the groups were among the logic. The outline can stay
only if the partition's groups get smaller, or the outline's estimate counts the spare area.

The plan also expected 16 groups at the top. 27 were needed, because the shot input arm and the
spine are narrow and the margin for repair's buffers adds three groups. The spares are 2.7% of
the top's cells.

Not run: the whole sign-off of either level (DRC, LVS, power, IR drop, benches, rtl, crossings)
and the partition's hand-off view check. The partition's flat
timing used the flow's single extraction, because sign-off's own extraction of the partition ran
only for its views.

Reviewed groups
===============

The second part of r35 builds the groups of the reviewed plan (design review, cases SP-2 to
SP-4). A group now has 16 cells in one row: the scan flop, two NAND2, two NOR2, an A21OI, an
O21AI, a MUX2, an XOR2, an INV1, a BUF2, an INV4 in even groups or a BUF8 in odd ones, three
tielo cells and a tiehi. The gate inputs and the flop's D make 23 low inputs, which the tielo
cells hold at 8, 8 and 7 loads. The tiehi holds the flop's reset high.

Placement and stitch
--------------------

``flow/spare_cells.tcl`` now runs after the first global placement, in the hook that stitches the
chains (``flow/spare_stitch.tcl``), and the stitch takes every spare flop into the nearest chain
of its clock. Candidate sites lie on a 20 um grid, one row long, on rows clear of macros,
blockages and fixed cells. A site that falls wholly inside a region joins it. ``scripts/spare_cover``
picks sites greedily at 170 um. Two changes to the plain greedy cover were needed:

- The pins are not placed at this stage, and the partition's port cells later spread along the
  pin strip beside the banks, up to 240 um from any group in the first build. Every free row is
  therefore covered at grid points as well as the placed cells.
- Beside the top's PLL halo the rows are 44 um wide, too narrow for a group, and 18 cells there
  are covered within 180 um only. A site that alone covers a cell is taken first, because
  otherwise a neighbouring group can take its place.

A group that another group's cells fully cover is dropped at the end. The placement logs read:

::

   rhc_stripe  spare cells: 21 groups (4 in regions), 336 cells beside 19433 logic cells, 1.7%
   rhc_stripe  spare cells: farthest logic cell 169.6 um from a group at 311.8 212.8, covered for 170 um of 180
   rhc_top     spare cells: 26 groups (4 in regions), 416 cells beside 18542 logic cells, 2.2%
   rhc_top     spare cells: farthest logic cell 175.8 um from a group at 1943.3 1.9, covered for 170 um of 180
   rhc_top     spare cells: 18 logic cells out of every free row's cover, covered within 180 um

The tie cells first had the names of their nets (``spare_0_high``), and sign-off's timer then read
the extracted nodes ``spare_0_high:10`` as pins of the cell. 80 tie nets had no parasitics. The
cells are now ``tielo_<n>`` and ``tiehi``.

The partition's outline counts the spares: ``LAYOUT_GROWTH`` went from 1.10 to 1.115, for 21
groups of 204 um2 on average over 308,263 um2 of synthesized cells. The die is 1,620.48 x 650.16
um (1,053,573 um2, under the limit of 1,060,000 um2), 7.56 um taller than before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First groups
     - Reviewed groups
   * - partition groups, cells, share
     - 19, 380, 1.9%
     - 21, 336, 1.7%
   * - top groups, cells, share
     - 27, 540, 2.7%
     - 26, 416, 2.1%
   * - worst reach, partition / top (um)
     - 188.4 / 183.2 of 200
     - 169.5 / 178.8 of 180
   * - partition utilization
     - 53.5% (fails)
     - 52.3%
   * - spare flops on chains
     - none
     - every one (partition 1,441 + 1,440, top chains 8 and 9 at 2,299)
   * - partition setup / hold (ns)
     - +0.261 / +0.073
     - -0.022 / +0.090 (fails)
   * - final DEF, SHA-256
     - 3ef5e478 / aacbac2b
     - f1a44844 / 88c8e915

::

   PASS spare reach on rhc_stripe: farthest logic cell _13898_ at 169.5 um from group 0, reach 180 um
   PASS spare reach on rhc_top: farthest logic cell remap10174 at 178.8 um from group 24, reach 180 um
   PASS partition utilization on rhc_stripe 6_final: 52.3% (cells 347496 um2 over core less macros 664897 um2), target 52 +- 1
   PASS scan chains: 2 chains hold 2881 of 2881 flops
   scan shift: 11 chains intact at their stitched lengths

We saw the check fail on the partition with a reach of 100 um (exit 1), and on a copy of its DEF
with a tie cell renamed and a reset pin taken off its net:

::

   FAIL spare reach on rhc_stripe: farthest logic cell _13898_ at 169.5 um from group 0, reach 100 um
   FAIL spare groups on rhc_stripe: ... group 3 lacks tielo_1; ... spare_2_flop/RESET_B is not tied high

The placement gate (``make layout-gate-rhc_stripe``) and ``make layout-check-rhc_stripe`` pass,
and ``make scan-shift-sim`` passes at both levels. Structure, equivalence and electrical pass at
both levels.

What failed
-----------

The partition misses setup by 0.022 ns at the slow corner, on one path from
``g_bank[0].u_bank.newer_lane[0]`` to ``u_shot_unit.cell_value[3][1]``. The top's slack check
fails on the same number, through the partition's view (``min_period`` at ``u_stripe0/clk``). Its
own paths pass (setup +0.520 ns in its mode, hold +0.067 ns). The fixed groups change the
partition's placement, and the path needs a repair pass or another seed. That is not yet done.

The top's share is 2.1%, 0.1 points over 2%. Its logic is a spine 337 um wide and an arm about
100 um high, and the cover is made at 170 um, so each group covers less of it than of the
partition's band. The rows beside the PLL take groups of their own.

Not run: ``make own-checks`` beyond the reach and utilization checks, and the whole sign-off.
The partition was built once with the cover script before the sole-site rule. The script as it
stands chooses the same 21 sites on that placement (farthest cell 169.561 um either way).
