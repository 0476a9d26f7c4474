Release 1.2 power: breakdown, changes and trials
================================================

Run r18 prepares release 1.2. It folds release 1.1's change into the sources, breaks release
1.1's power down by class and unit, and makes and measures the power changes at both levels. The
release itself, with the before-and-after tables on the final layouts, is run r19.

Release 1.1 folded in
---------------------

The patch of release 1.1 was applied to rtl/, tb/ and model/ and the model's vectors were made
again (commit b420586). To show that the fold is exactly the change that was signed off, commit
2cfcf59 was checked out in a worktree, its ``make eco-source`` made the patched copy, and the
folded tree was compared with it:

::

   $ for d in rtl tb model tests views; do diff -r -x __pycache__ $d <2cfcf59>/build/eco/src/$d; done
   rtl identical
   tb identical
   model identical
   tests identical
   views identical

The folded tb/ also equals the locked bench. The top's design description runs
``+test=diffusion_limit`` with the other runs, and both levels' benches pass on the folded RTL
(12 of 12 runs at the top).

Earlier releases rebuilt
------------------------

``make release RELEASE=1.1`` checked commit 2cfcf59 out in a worktree under ``build/releases/1.1``
and ran that commit's own ``make signoff`` with ``SIGNOFF_ARGS="-j 4"``, which builds release 1.0
and then release 1.1's ECO on it. It took 71 minutes beside other work:

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   ci: 14 passed, 0 failed

The worktree has no locked copy beside it, so the lock check had nothing to compare and that
commit's own limits bound, without the power goals. The partition, top and ECO DEFs equal those
of run r17 byte for byte, and the power figures are release 1.1's (26.603 and 157.375 mW).
``make release RELEASE=1.0`` was not run on its own, since release 1.1's run rebuilds release 1.0
with the same commit's scripts.

Release 1.1's power
-------------------

``scripts/power_breakdown.py`` reads a sign-off power run's ``power/instances.tsv`` and the netlist
that sign-off wrote of the layout, and sorts every instance by class and by unit. Clock-network
cells are found from the netlist, by a walk back from every register, SRAM and block clock pin
through buffers, inverters, clock gates and the clock mux. Cells without hierarchy in their names
take the unit of most of the registers and macros that they reach forward through other such
cells. The classes reproduce sign-off's own clock, sequential, combinational and macro figures of
run r17 to the microwatt once each group's leakage is added back. At the top, the partitions'
rows carry their own run's 26.603 mW and the PLL's the 4.8 mW that the configuration states, as
sign-off counts them.

.. list-table:: Release 1.1 by class, run r17 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Partition
     - Top, own cells
     - Top, whole design
   * - clock network
     - 4.576
     - 7.766
     - 7.766
   * - register internal
     - 11.456
     - 21.811
     - 21.811
   * - register output switching
     - 0.564
     - 1.538
     - 1.538
   * - combinational
     - 2.678
     - 2.766
     - 2.766
   * - SRAM
     - 7.323
     - 12.274
     - 12.274
   * - hardened blocks (4 partitions, PLL)
     - 0
     - 0.001
     - 111.213
   * - leakage
     - 0.005
     - 0.006
     - 0.006
   * - total
     - 26.603
     - 46.164
     - 157.375

.. list-table:: Release 1.1 by unit, run r17 (mW)
   :header-rows: 1
   :widths: 30 15 40 15

   * - Partition unit
     - Power
     - Top unit
     - Power
   * - bank SRAMs
     - 7.324
     - shot buffer SRAMs
     - 12.275
   * - bank
     - 3.550
     - shot buffer
     - 4.891
   * - shot unit
     - 3.937
     - dispatch
     - 2.815
   * - line buffers
     - 0.538
     - delay line
     - 6.310
   * - stencil lanes
     - 4.363
     - dose scale
     - 3.335
   * - stencil, other
     - 1.663
     - output queue
     - 3.354
   * - clock tree
     - 4.558
     - links
     - 4.971
   * - ports and other
     - 0.671
     - registers
     - 0.500
   * -
     -
     - clock tree
     - 7.662
   * -
     -
     - ports and other
     - 0.047
   * - total
     - 26.603
     - own cells (partitions 106.415, PLL 4.801 aside)
     - 46.164

The registers' internal power and the clock network were 60% of the partition and 64% of the top's
own cells, and most registers loaded every cycle although they hold their value for most of the
workload: the stencil runs for about 3,200 of the workload's 17,500 cycles, and a partition takes a
shot in about one cycle in six. A flop that is clocked every cycle costs about 5 uW here, with its leaf of the clock tree
on top. The shot buffer's SRAMs and the delay line of whole shot words were the top's largest
single items.

Changes, estimated and measured
-------------------------------

Each change was estimated from the table above before it was made. The measured savings are
sign-off power runs on each level's own routed layout, the partition's with release 1.1's top
around it and the top's with release 1.1's partitions, compared register group by register group
in ``power/instances.tsv``.

.. list-table:: Partition (mW)
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Estimate
     - Measured
   * - stencil datapath gated while no step runs (lanes, write-delay chain, neighbour cells, edge
       holds and outputs)
     - 4.1
     - 3.70
   * - stencil sequencer and slot tokens gated between steps
     - 0.25
     - 0.23
   * - bank read capture loads only after a read
     - 1.25
     - 1.07
   * - bank deposit history loads only with a deposit
     - 0.9
     - 0.86
   * - forwarding address from the shot unit's access stage, the bank's own 32 address flops
       removed
     - 0.35
     - 0.36
   * - shot unit stages gated by the previous stage's valid
     - 1.7
     - 1.89
   * - input field registers gated by their valids, the diffusion factor by step_start
     - 0.45
     - 0.43
   * - no read of a zero-weight cell
     - 0.07
     - 0.06
   * - stencil and shot unit operands held at zero while not used
     - 0.3
     - 0.34
   * - clock tree, as its leaves moved behind the gates
     - (follows)
     - 3.24
   * - the 19 gates themselves
     -
     - -0.07
   * - partition total
     - about 9
     - 13.14 (26.603 to 13.467)

.. list-table:: Top's own cells (mW)
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Estimate
     - Measured
   * - shot word store of 19 entries in place of the 14-stage delay line, queue entries holding
       only the dose field
     - about 6
     - 5.56
   * - one gated skid slot a shot-buffer macro
     - 1.2
     - 1.59 (skid and SRAM pins)
   * - shot-buffer capture and head registers gated
     - 1.2
     - 1.10
   * - link edge-column stages gated per stage and stripe
     - 2.0
     - 2.19
   * - link command copies gated per stripe
     - 1.0
     - 0.80
   * - partials gated by their valid in the link and the dose scaling, masked at the sum
     - 1.0
     - 1.00
   * - DIFFUSION copies load only on a change
     - 0.17
     - 0.19
   * - dose stages 10 to 14 gated by the stage valid
     - 0.4
     - 0.30
   * - dispatcher candidate and command groups gated
     - 0.3
     - 0.31
   * - clock tree buffers, as their leaves moved behind the gates
     - 2 to 4
     - 3.13
   * - top's own total
     - at least 10
     - 15.83 (46.16 to 30.34)

The top's held buses also lower the partition's own power: release 1.1's partition measured 26.31
mW under release 1.1's top and 24.39 mW under the new one, in one rebuild. The shot buffer's
SRAMs were already enabled only for used accesses (each shot is written once and read once, 2.72
mW of access energy a macro), so their enables were left as they were.

Not done, each from the breakdown: the clock tree's buffers were not changed by hand, since the
gates took most of its leaves (the partition's clock network fell from 4.58 to 1.41 mW in the
partition's own run). Cell sizes were not given back, because combinational cells were 10% of
the partition and 6% of the top's own power, and the figures were far inside both goals.

Tried and taken back: idle SRAM enables
---------------------------------------

The wrapper drives A_REN with the inverse of A_WEN, so an idle macro sees one of them high, which
the Liberty charges 0.31 or 0.53 pJ an edge (about 0.04 mW a macro). With both held low with
A_MEN, the partition measured 8.689 mW on the integrated build, and its SRAM class fell from
7.32 to 2.46 mW, far more than the idle energy. The activity file shows why. For bank 0 the duties
were

::

   A_MEN 0.251   A_REN 0.148   A_WEN 0.103      (held low with A_MEN)
   A_MEN 0.253   A_REN 0.897   A_WEN 0.103      (release 1.1 wrapper)

The macro's energies are given for combinations of the three pins (read 49.6 pJ when
``A_MEN & !A_WEN & A_REN``), and the power analysis weighs them by the product of the three
pins' probabilities, as if the pins were independent. With the release 1.1 wrapper that product
is 0.253 x 0.897 x 0.897 = 0.204 for a read against a true 0.150, while writes fall partly into
the state with both enables high. It sums to about 12 pJ a cycle and a macro, near a count of the
accesses (0.148 x 49.6 + 0.103 x 63.4 = 13.9 pJ). Held low with A_MEN, the read's product is
0.251 x 0.897 x 0.148 = 0.033, and the sum falls to about 3 pJ, a third of the real accesses. The
change was taken back, so that the figures stay comparable with release 1.1 and near the
accesses; the idle energy that it would save is about 0.9 mW over all 20 macros.

Layout inputs
-------------

- The partition's abstract and Liberty are now written from sign-off's own extraction of its
  final DEF, by the script that writes the hand-off views. The parasitics check run alone took 42
  s, and its SPEF equals the whole sign-off's but for the date line. The hand-off views of the
  partition equal the views that the top read, byte for byte, and ``make views`` now fails if
  they differ.
- The top rebuilt with the folded RTL and these views first failed sign-off's capacitance limit
  on one shot-buffer SRAM output (79.01 fF against 64 at the slow corner). The flow's repair now
  keeps a 25% capacitance margin (CAP_MARGIN), for the 12% that sign-off's slow extraction adds
  and a routed net longer than its estimate. Rebuilt, the top passed slack, clocks and electrical
  with setup +0.718 ns and hold +0.071 ns.
- The skid slots load straight from the shot input's port register, and the floorplan's region
  for the shot input drew all 256 of them in (global placement stopped at 115.8% of the region).
  A register on an input pin no longer pulls its loads into the region.

Integrated build before the release
-----------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` at commit d2bc226, with an empty
build folder, gave SIGNOFF PASS at both levels (partition power 13.508 mW, setup +0.607 ns, hold
+0.078 ns), but two own checks failed:

- The PLL checks and the channel check looked for the partition's LEF in the flow's results
  folder, where the flow no longer writes it since the top reads the views made from sign-off's
  extraction. Earlier builds in the same folder had left a stale copy there, which hid this. Both
  now read the abstract that the top's layout reads.
- The forwarded clocks' leads missed the interface's table at three corners (slow, typical and
  fast of core_clk_out, and slow of core_clk_out_west):

  ::

     func slow    core_clk_out       lead 1.317 ns (table 1.37 +- 0.03)   FAIL
     func slow    core_clk_out_west  lead 1.019 ns (table 0.96 +- 0.03)   FAIL
     func typical core_clk_out       lead 0.817 ns (table 0.86 +- 0.03)   FAIL
     func fast    core_clk_out       lead 0.543 ns (table 0.58 +- 0.03)   FAIL

  The flow sizes each line's port buffer at the clock tree stage, where it times the line with
  placement parasitics and aims at a lead of 1.05 ns (core_clk_out) and 0.55 ns
  (core_clk_out_west) that release 1.0's layout had calibrated. The gates moved the port
  registers' tree, and the placement parasitics of the lines then read 0.177 ns and 0.467 ns more
  lead than extraction found. The lines' repeaters now take one of two sizes as well as the port
  buffer (eight choices a line, each printed in the stage's log), and the targets were moved by
  the measured misses: to 1.19 ns, and, for core_clk_out_west, first to 0.49 and then to 0.52 ns.

  .. list-table:: Leads on sign-off's extraction (ns; the top's layout and parasitics check only)
     :header-rows: 1
     :widths: 40 20 20 20

     * - Choice
       - slow
       - typical
       - fast
     * - core_clk_out, repeater buf_16, port buf_4 (first build)
       - 1.317
       - 0.817
       - 0.543
     * - core_clk_out, repeater buf_16, port buf_8
       - 1.354
       - 0.837
       - 0.555
     * - core_clk_out_west, repeaters buf_16, port buf_4 (first build)
       - 1.019
       - 0.629
       - 0.415
     * - core_clk_out_west, repeaters buf_16, port buf_2 (target 0.49)
       - 0.937
       - 0.570
       - 0.374
     * - core_clk_out_west, repeaters buf_8, port buf_8 (target 0.52)
       - 0.968
       - 0.609
       - 0.414
     * - interface table
       - 1.37 +- 0.03
       - 0.86 +- 0.03
       - 0.58 +- 0.03 and 0.40 +- 0.03

  The last choice of each line was kept. core_clk_out's largest lead of the eight choices is
  still 0.016 to 0.025 ns short of the table's figure, within its tolerance by 0.005 ns at the
  fast corner; a larger lead needs a shorter line or a tap ahead of the scan mux, which was not
  tried.

Review
------

The review of the changed sections found PR-1 to PR-8 (doc/design_review.rst, section Release
1.2). Two serious cases held for the specification's text but not for the RTL. Scratch copies of
the RTL that did what the text allowed fail the locked bench: without the partial mask, the
readout, boundary, vectors and diffusion_limit runs; with the history's valid flags kept through a
step or clear, the random, regs, readout and vectors runs.

What failed or went unchecked
-----------------------------

- The partition's worst setup slack fell from +0.820 to +0.518 ns on its own layout, because the
  gated sequencer launches later into the bank macros' address pins. Keeping the sequencer on the
  free clock gave +0.558 ns for 0.16 mW more, and was not kept.
- At the partition, mutant 28 (``control_enable`` stuck at 1, rhc_stencil.sv:84) survived in the
  partition's own verify run at commit 02b9a37. It changes only power. The release draw is in run
  r19.
- The measured savings of the two levels come from separate builds, so they do not add up exactly
  to the figures of the integrated layouts in run r19.
