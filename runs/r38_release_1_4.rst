Release 1.4
===========

Run r38 builds and signs off release 1.4 from a clean clone of commit 0ceebcf, at 4 layout threads
and 8 sign-off threads:

::

   $ git clone ... && make synth layout-final-rhc_stripe layout-final-rhc_top layout-eco-rhc_top build/eco/synth/rhc_top.v
   $ git pull          # 8d62113 to 0ceebcf: runs/signoff.csv and documents only
   $ make signoff SIGNOFF_ARGS="-j 8 --release"
   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_eco: 32 passed; not applicable: rebuilt, faults
   ci: 14 passed, 1 failed        (own checks of the base: core_clk_out_west's slow lead)
   real 39m30s
   $ make views

The layouts were built in the clone at 8d62113, while the sign-off record was renewed in the
working build; the pull changed no file that a layout reads, so ``make signoff`` found every stage
up to date and ran the sign-off and the checks. The final DEFs are those of run r36 and r37:
partition ``6e487cba``, base top ``972ce41a``, ECO top ``e72f27bc``.

Before it, the sign-off record (``runs/signoff.csv``) was renewed on the same layouts with
``--record`` outside the release bars: both levels and the ECO passed, the partition with the
kit's extra DRC rules (1,522 s).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Base top
     - ECO top
   * - setup slack, func slow (ns)
     - +0.099
     - +0.010
     - +0.010
   * - hold slack, fast (ns)
     - +0.086
     - +0.068
     - +0.068
   * - power on the workload (mW)
     - 16.199
     - 105.069
     - 105.075
   * - IR drop, worst rail
     - 0.020%
     - 0.088%
     - 0.088%
   * - flat timing, func setup / hold (ns)
     -
     - +0.038 / +0.068
     - +0.038 / +0.068
   * - insertion delay (ns)
     -
     - 2.572
     - 2.572
   * - core_clk_out leads, slow / typ / fast (ns)
     -
     - 1.356 / 0.864 / 0.586
     - 1.356 / 0.864 / 0.586
   * - core_clk_out_west leads, slow / typ / fast (ns)
     -
     - **0.990** / 0.621 / 0.417
     - 0.981 / 0.613 / 0.411
   * - ECO: cells added, moved, resized, removed; nets routed again
     -
     -
     - 0, 0, 0, 0; 23 (at most 32)
   * - frozen: cells and fill, ports, pins, pin order, outline, held layers
     -
     -
     - 10 of 10 items

Every other own check passes on both tops: flat timing 26 of 26, insertion, the PLL's halo and
supply, utilization (52.3%) and channels, SRAM leads 40 of 40, the spare groups and their reach
(base), scan shift through every chain (the ECO's chain 8 included), the reset X check, the clock
gates and macro accesses, and resets on held state.

The base's forwarded clock check fails one item, core_clk_out_west's slow lead at 0.990 ns against
0.96 +- 0.03 ns; it stays in ``signoff/pending``. The ECO top, which is the one handed off, reads
0.981 ns there: the ECO changes no clock net, but sign-off's extraction of its routes moves the
line's arrival at the port by 0.009 ns.

Release 1.3 rebuilt
-------------------

In the same session ``make release RELEASE=1.3`` rebuilt commit 8399745 in a worktree: final DEFs
``a99bcff50e58d859`` (top) and ``b7f07b72b606201d`` (partition), equal to run r32's, SIGNOFF PASS at
both levels, and the one own check that release 1.3 missed, core_clk_out's fast lead at 0.616 ns
(55 minutes at 4 sign-off threads, while other builds ran).

CI
--

``.ci/run`` in a clean clone at 0ceebcf with an empty HOME passed 11 of 11 steps in 11.2 minutes,
while run r38's sign-off used the other cores; the new step runs the ECO's bench on the patched
sources (173 s). At f379980, after the router's own options moved into the tools' include (the
layouts rebuilt to the same final DEFs), it passed 11 of 11 in 10.5 minutes on an idle machine.

Not run
-------

- The kit's extra DRC rules on the top's and the ECO's GDS: sign-off leaves them out of a release,
  and they were not run apart for release 1.4.
- A second round of the forwarded clock targets for the last 0.001 ns of core_clk_out_west's slow
  lead, which needs a new base layout and sign-off.
