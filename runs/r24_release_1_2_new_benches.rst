Release 1.2 with the new benches
================================

Run r24 rebuilds and signs off release 1.2 from a clean checkout at commit 604c7fc, with an empty
build folder, after the bench changes of runs r20 and r21. Those commits changed the benches, the
descriptions' runs and include folders, the own checks and three files that synthesis reads
(``rtl/rhc_top.sv`` with the PLL dividers as parameters, the new header ``rtl/rhc_pll_ratio.svh``
and the synthesis script's include folder). The question was whether the release still builds the
same layout and signs off with the benches that the speed grade will use.

::

   $ make signoff SIGNOFF_ARGS="-j 8 --release"
   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 10 passed, 0 failed

It took 46.1 minutes. The partition's sign-off took 1,013 s and the top's 1,321 s, against 722 s
and 902 s in run r19, mostly because the benches now have a ninth run at the top and an eighth at
the partition, which gates and mutants repeat. The own checks passed, and so did the two new steps
of ``make signoff``: the partition activity check on the RTL and the synthesized netlist, and the
reset reach check.

Same layout
-----------

Both final DEFs equal run r19's byte for byte (SHA-256 ``169e8186...`` for the partition and
``36d15ab8...`` for the top), and so every layout figure, timing slack and power figure is run
r19's. The record check passed at both levels (22 of 22 figures at the top).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r19
     - Run r24
   * - setup slack, partition / top (ns)
     - +0.607 / +0.629
     - +0.607 / +0.629
   * - hold slack, partition / top (ns)
     - +0.078 / +0.069
     - +0.078 / +0.069
   * - power on the workload, partition / whole design (mW)
     - 13.508 / 89.079
     - 13.508 / 89.079
   * - bench: rate, step, latency, two-word rate
     - 835, 1,056, 15, 500
     - 835, 1,056, 15, 500
   * - runs of the top bench, top / partition
     - 8 / 7
     - 9 / 8
   * - coverage, top (lines / branches)
     - 99.49% / 99.03%
     - 99.49% / 99.03%
   * - coverage, partition by ``rhc_tb`` alone
     - 98.81% / 98.21%
     - 98.81% / 98.21%
   * - mutants, top (all / control)
     - 26 of 30, 86.7% / 17 of 20, 85%
     - 27 of 30, 90% / 17 of 20, 85%
   * - mutants, partition by ``rhc_tb`` alone
     - 28 of 30, 93.3% / 16 of 20, 80%
     - 28 of 30, 93.3% / 16 of 20, 80%
   * - gate-level runs, partition / top
     - 14 / 16
     - 16 / 18

The top's survivors are 7, 17, 19, 94, 105 and 111, the partition's 21, 28, 98, 102, 103 and 104,
each with its verdict in the verification notes (section Mutants). Mutant 27 is caught by
``+test=held_resets``, as in run r21. Mutant 17 moved from line 49 to line 55 of ``rtl/rhc_top.sv``
with the new parameters and kept its number.

``make views`` in the same checkout took 1.1 minutes and listed 44 files in
``build/handoff/manifest.csv``. The hand-off check passed 65 of 65 items at the top and 21 of 21 at
the partition, as in run r19.

``signoff/reports/rhc_stripe.txt``, ``rhc_top.txt`` and ``own_checks.txt`` now hold this run's
excerpts. Apart from the lines above they read as run r19's.

CI
--

``.ci/run`` ran in clean clones with an empty HOME and the machine's PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE, alone on the machine but for the first:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Commit
     - Bench, coverage and mutant checks
     - Result
   * - 97cb4af
     - four simulations at a time, one level after the other
     - stopped after 17 minutes, when the partition's checks alone had taken 677 s, beside
       ``make views``
   * - f446ce2
     - eight at a time, one level after the other (443 s and 721 s)
     - 12 of 12 steps passed in 22.6 minutes
   * - e5de21f
     - eight at a time, both levels side by side (725 s together)
     - 11 of 11 steps passed in 15.3 minutes

Most of those checks' time goes into building the simulations, which keep few cores busy (a load
of about three at eight), so the two levels now run side by side. The ninth bench run had taken CI
past its 20 minutes; run r19's CI took 18.3 minutes beside another build and 11.1 alone.

Not run
-------

The kit's extra DRC rules were left out, as at every release of over 10,000 cells. Run r23 ran them
on the same GDS contents. The 162.5 MHz descriptions ran only in the bench, coverage and simulation
checks of run r20 and in the integration checks below, never through layout or sign-off.
