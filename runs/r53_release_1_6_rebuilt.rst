Release 1.6 rebuilt from its commit
===================================

Run r53 is ``make release RELEASE=1.6 SIGNOFF_ARGS="-j 4"``: a worktree of commit 7369a85 under
``build/releases/1.6``, where that commit's own ``make signoff`` built the partition and both tops
from RTL and signed them off with its own limits, bench and scripts. It ran beside the work of
release 1.7 and took 88 minutes.

The final DEFs equal run r51's byte for byte (first eight digits of the SHA-256):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Run r51
     - Run r53
   * - partition ``rhc_stripe``
     - ``27c6d465``
     - ``27c6d465``
   * - top ``rhc_top``
     - ``a5e6990e``
     - ``a5e6990e``
   * - top ``rhc_top_nw``
     - ``e2540398``
     - ``e2540398``

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_nw: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ci: 15 passed, 0 failed

The lock check is not applicable in the worktree, which has no lock beside it, so release 1.6 is
judged by its own committed limits. The synthesized netlists of this run are the ones that run r52
compared with the RTL of release 1.7 at release 1.6's settings, and run r48's overflow map was
redrawn from this run's global-route report of the same partition layout.
