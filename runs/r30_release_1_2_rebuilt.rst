Release 1.2 rebuilt from its commit
===================================

From release 1.3 main builds the 162.5 MHz grade, and release 1.2, the 137.5 MHz part, is rebuilt
from its recorded commit by ``make release RELEASE=1.2``, which checks out df0028d into a worktree
under ``build/releases/1.2`` and runs that commit's own ``make signoff`` with its limits, bench and
scripts. Run r30 is that command, once, with ``SIGNOFF_ARGS="-j 4"`` on a machine shared with other
work:

::

   === synthesis: pass (7 s)
   === partition layout: pass (158 s)
   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   === partition sign-off: pass (2549 s)
   === top layout: pass (120 s)
   SIGNOFF PASS rhc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   === top sign-off: pass (1425 s)
   === own checks: pass (53 s)
   ci: 8 passed, 0 failed

Both final DEFs equal run r19's byte for byte (SHA-256 ``169e8186beed...`` for the partition and
``36d15ab89e32...`` for the top), so the figures are release 1.2's (13.508 and 89.079 mW, and so on).

Sign-off found no copy of the locked limits beside the worktree and marked its lock check not
applicable, so this run compared release 1.2's limits with nothing; the locked limits of this
repository are release 1.3's. The partition's sign-off ran the kit's extra rules (not a release
run). The power tables of this run are release 1.2's column in run r32's power comparison.
