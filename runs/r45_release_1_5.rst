Release 1.5
===========

Run r45 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` in a clean clone at commit eaec2cc, with
an empty build folder, followed by ``make views`` in the same clone. It built the partition,
``rhc_top`` and ``rhc_top_nw`` from RTL, signed each off with the release bars, and ran the own
checks, scan shift and reset X checks on both tops, in 55 minutes.

::

   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_nw: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 15 passed, 0 failed                               (make signoff's 15 steps)
   hand-off check of the top: 65 passed, 0 failed        (rhc_top and rhc_top_nw each)
   hand-off check of the partition: 21 passed, 0 failed  (in each hand-off set)

The final DEFs are run r43's: partition ``2b776efe``, ``rhc_top`` ``f6e37d87``, ``rhc_top_nw``
``8dc87e1d``, so the record of run r43 held within its 2% at every figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - rhc_stripe
     - rhc_top
     - rhc_top_nw
   * - setup, func slow (ns)
     - +0.509
     - +0.267
     - +0.249
   * - hold, fast (ns)
     - +0.069
     - +0.035
     - +0.027
   * - flat timing, func setup / hold (ns)
     -
     - +0.266 / +0.035
     - +0.231 / +0.026
   * - forwarded clock leads, slow / typical / fast (ns)
     -
     - 1.383 / 0.852 / 0.577 and 0.964 / 0.595 / 0.410
     - 1.376 / 0.864 / 0.589 and 0.969 / 0.588 / 0.388
   * - insertion, slow (ns)
     -
     - 3.415
     - 3.185
   * - power (mW)
     - 16.172
     - 105.312
     - 105.637
   * - IR drop, own share
     - 0.036%
     - 0.330%
     - 0.245%

The excerpts in ``signoff/reports/`` are this run's: each level's sign-off, the own checks of both
tops, and the hand-off checks of both sets.

CI at the same commit, ``.ci/run`` in another clean clone with an empty HOME, passed 14 of 14
steps in 11.4 minutes while this run went on beside it. It now finishes the partition and holds
both tops' placements to their floorplan targets (20 of 20 each), and runs the early checks of
``rhc_top_nw``.

What failed or went unchecked
-----------------------------

- Global routing of both tops ends with 7 and 8 tracks over the router's reserve (run r43).
- The kit's extra DRC rules are left out of a release; they ran on both tops' GDS in run r43 and
  passed.
- Coverage and mutants count the top's bench alone; ``rhc_top_nw`` runs the same bench.
