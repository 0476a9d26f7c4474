Release 1.6
===========

Run r51 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` in a clean clone of commit 7369a85 with an
empty build folder, followed by ``make views`` in the same clone. It took 48 minutes, beside the
kit's extra DRC rules of run r49 and a CI run.

::

   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_nw: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 15 passed, 0 failed
   hand-off check of the top: 65 passed, 0 failed       (build/handoff and build/handoff_nw)
   hand-off check of the partition: 21 passed, 0 failed (each set)

The final DEFs equal those of runs r48 and r49, so every figure of those records holds for the
release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Runs r48, r49
     - Run r51
   * - partition ``rhc_stripe``
     - ``27c6d465``
     - ``27c6d465``
   * - top ``rhc_top``
     - ``a5e6990e``
     - ``a5e6990e``
   * - top ``rhc_top_nw``
     - ``e2540398``
     - ``e2540398``

All 15 steps of ``make signoff`` passed: synthesis, both levels' layouts and sign-offs, own checks,
scan shift and the reset X check of both tops, the activity checks and reset reach. Each sign-off
passed its record check against ``runs/signoff.csv`` (renewed in runs r48 and r49) and the lock
check against the locked limits with the die area goals. CI at the same commit, ``.ci/run`` in a
clean clone with an empty HOME, passed 14 of 14 steps in 625 s.

Excerpts of the three sign-off reports, both tops' own checks and the hand-off checks are in
``signoff/reports/``. The kit's extra DRC rules are outside the release bars and ran on both
tops' GDS in run r49, where they passed.

Left open (specification, Limitations and open items): global routing over the reserve (3 and 8
tracks at the tops, 38 at the partition), core_clk_out_in's leads 0.010 ns inside the tolerance,
the top's IR drop at the trim stage beside the notch wall (0.747%), and the flow's own report of
the scan_en path in ``rhc_top``.
