Release 1.5 rebuilt from its commit
===================================

Run r50 is ``make release RELEASE=1.5 SIGNOFF_ARGS="-j 4"``: a worktree of commit eaec2cc under
``build/releases/1.5``, where that commit's own ``make signoff`` built the partition and both tops
from RTL and signed them off with its own limits, bench and scripts. It ran beside the work of
release 1.6 and took 99 minutes.

The final DEFs equal run r45's byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Run r45
     - Run r50
   * - partition ``rhc_stripe``
     - ``2b776efe``
     - ``2b776efe``
   * - top ``rhc_top``
     - ``f6e37d87``
     - ``f6e37d87``
   * - top ``rhc_top_nw``
     - ``8dc87e1d``
     - ``8dc87e1d``

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_nw: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ci: 15 passed, 0 failed

Setup, hold and power equal run r45's: +0.509, +0.267 and +0.249 ns, +0.069, +0.035 and
+0.027 ns, 16.172, 105.312 and 105.637 mW. All 15 steps of that commit's ``make signoff`` passed,
own checks, scan shift and the reset X check of both tops included.

The lock check is not applicable in the worktree, which has no locked set to compare its copies
with; each configuration still includes the commit's own limits files, so release 1.5 is judged by
its own outline bounds and not by release 1.6's die area goals. Not run: ``make views`` in the
worktree.
