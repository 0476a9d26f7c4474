Release 1.4 rebuilt from its commit
===================================

Run r44 is ``make release RELEASE=1.4 SIGNOFF_ARGS="-j 4"``: a worktree of commit 0ceebcf under
``build/releases/1.4``, where that commit's own ``make signoff`` built the partition, the base top
and the ECO's top from RTL and signed them off with its own limits, bench and scripts.

The final DEFs equal run r38's byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Run r38
     - Run r44
   * - partition ``rhc_stripe``
     - ``6e487cba``
     - ``6e487cba``
   * - base top ``rhc_top``
     - ``972ce41a``
     - ``972ce41a``
   * - ECO top ``rhc_top_eco``
     - ``e72f27bc``
     - ``e72f27bc``

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   FAIL func slow core_clk_out_west: lead 0.990 ns, ... (table 0.96 +- 0.03)
   forwarded clocks (extracted parasitics): 5 passed, 1 failed
   ECO's own checks: all pass (core_clk_out_west 0.981 ns on the ECO's top)

The lock check is not applicable in the worktree, which has no locked set to compare its copies
with; each configuration still includes the commit's own limits files.

What failed or went unchecked
-----------------------------

- The base's own checks fail on release 1.4's known miss, core_clk_out_west's slow lead of
  0.990 ns, as in run r38, so ``make release`` ends in an error for 1.4 as it does for 1.3.
- A first attempt of this run was stopped during its top sign-off by a kill meant for another
  run. Its sign-off process went on writing into the worktree after the second attempt had made
  it again, so the second attempt's top sign-off stopped on a folder that it had not written
  ("holds files that signoff did not write"). The stale folder was moved aside and the top's
  sign-off and own checks were run again in the same worktree, on the same layouts; every other
  step of the second attempt ran through ``make release``.
