Release run
===========

Run r13 is the release of version 1.0: ``make signoff SIGNOFF_ARGS="-j 8 --release"`` and then
``make views`` in a fresh clone at commit e3583ca, with an empty build folder. Against the closing
run r12 it adds forwarded-clock arcs and shift-mode views to the top's Liberty, so that the hand-off
check passes. The layouts are unchanged, since only the view scripts changed. Both steps took 22.4
minutes together.

::

   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 8 passed, 0 failed
   hand-off check of the top: 65 passed, 0 failed

Both reports carry ``"release": true``, and both record checks passed. Setup slack is +0.820 ns at
the partition and +0.564 ns at the top, hold +0.082 and +0.079 ns, as in runs r11 and r12. Every
own check passed with the figures of run r12 (``signoff/reports/own_checks.txt``), and
``signoff/pending`` lists nothing.

``make views`` wrote 44 files under ``build/handoff`` and their list, made at e3583ca from a clean
tree. Its hand-off check read the top's LEF and Liberty on their own at each corner.

.. list-table::
   :header-rows: 1

   * - Views
     - Before (run r12)
     - After
   * - shot ports in the functional Liberty
     - no arc (132 ports)
     - arcs related to core_clk_out and core_clk_out_west
   * - scan ports 0 to 9
     - no arc
     - arcs from scan_clk in a shift-mode Liberty of each corner
   * - hand-off check
     - 25 passed, 3 failed
     - 65 passed, 0 failed, largest difference 0.007 ns

Before the forwarded-clock arcs were measured with the constraints' 20 fF on the forwarded clock
pins and with each output's index shifted by its own pin capacitance, the check failed at the slow
corner by 0.028 ns (setup) and 0.236 ns (output late at shot_in_ready). It was also seen to fail on
the writer's own Liberty without the new arcs (9 items) and on a typical Liberty read as the fast
one (0.724 ns off).

What went unchecked
-------------------

- The kit's extra DRC rules ran at neither level. Both reports note that sign-off leaves them out
  of a release of over 10,000 cells, and the top's configuration turns them off in any run.
- The partition's views are not read back as an integrator would, only the top's.
- The check's load and slew fall on table points of the added arcs, so it does not test the
  interpolation between points.
