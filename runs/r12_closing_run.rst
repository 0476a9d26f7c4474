Closing run from a clean checkout
=================================

Run r12 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` in a fresh clone at commit 06f86c3,
with an empty build folder, followed by ``make views`` in the same clone. It synthesized both
levels, laid both out to GDS, ran the whole sign-off of the partition and then of the top with the
release bars, and ran the project's own checks. It took 26.5 minutes, and ``make views`` 44 seconds
more.

::

   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 8 passed, 0 failed

Both reports carry ``"release": true``, and both record checks passed against the figures of run
r11 (19 and 22 items), so the layouts rebuilt the same. The excerpts are in ``signoff/reports/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - rhc_stripe
     - rhc_top
   * - setup, func, slow
     - +0.820 ns
     - +0.564 ns
   * - hold, fast
     - +0.082 ns
     - +0.079 ns
   * - die
     - 1,035,195 um2
     - 6,096,732 um2 (bounding box)
   * - synthesized cells, buffers and ties aside
     - 15,280
     - 13,917

The own checks gave the same figures as in run r11: flat setup +0.563 ns and hold +0.051 ns,
insertion 2.463 ns, the halo clean, VDDA and VSSA 0.198 mV, utilization 52.3%, channels 20 um,
the forwarded clocks' leads within 0.005 ns of the interface's table, all 13 chains intact and the
four-state reset check passing. None failed.

``make views`` built the 41 files of the hand-off and its list (``manifest.csv``, commit 06f86c3,
clean tree). Its hand-off check then failed 3 of 28 items, the known miss in ``signoff/pending``:
at each corner the top's Liberty has no arc for the 152 ports on core_clk. A second try wrote the
slow view on this layout with the shot ports constrained against the forwarded clocks at their pins
(input delay 3.3 ns plus the lead on core_clk_out_west, output delay 2.9 ns less the lead on
core_clk_out). The session timed those paths (setup slack 2.480 ns at shot_in_data[0], 3.425 ns at
shot_out_data[0]), but the model still held no arc for them, since the writer relates arcs only to
clocks that enter at a port.

This run closed the design. The release followed in run r13, once the top's views carried the
forwarded-clock arcs.

What went unchecked
-------------------

- The kit's extra DRC rules ran at neither level: sign-off leaves them out of a run with the release
  bars on a design of over 10,000 cells, and the top's configuration sets them off in any case.
- The partition's views are not read back as an integrator would, only the top's.
