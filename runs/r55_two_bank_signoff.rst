Two-bank grade: whole sign-off of both levels
=============================================

Run r55 runs the whole sign-off of ``rhc_stripe_b2`` and ``rhc_top_b2`` with ``--record``, on the
layouts of the committed scripts (the partition's delay cell below each capture gate, the top's own
forwarded clock targets), with the benches at the bank setting (commit e817256).

A first pass of both levels, on a partition still laid out with sg13g2_buf_1 as its lead stage,
failed the project's lead check at 0.358 to 0.371 ns against the least 0.47 ns while sign-off's own
read setup passed (+0.398 ns); the partition's views had not been rebuilt when its settings
changed, because the top's layout asks only for the views' files. Both levels were laid out again.

Partition
---------

The second pass of the partition passed every check but those of the pending rows for its bench,
coverage, mutants and gate-level runs, which no longer failed, and the rows were removed:

- bench 11 of 11 runs at the two-bank setting: rate 729 milli, step 2,090, latency 15, straddling
  run 333 milli against the floor of 323;
- coverage 99.1% of lines and 98.8% of branches by the design's own bench;
- mutants 96.7% (29 of 30) and 80.0% (16 of 20) control. Survivors: 28, the stencil's control
  clock enable stuck at 1, which only clocks registers whose enables hold them; 101, the 512x64
  wrapper's A_REN stuck low on writes, which the kit's model ignores; and 108, the partition's
  registered edge_hi_in_valid stuck at 1, which with the bench's zero edge cells changes no cell.
  They are listed as misses; release 1.6's partition left the same two of the wrapper and the edge
  input (survivors 103 and 105 of run r53).

The third run, with the rows removed (``build/signoff/rhc_stripe_b2_pass``), is the record::

   SIGNOFF PASS rhc_stripe_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It reads setup +0.569 ns, hold +0.075 ns, 15.391 mW, 771,802 um2 of die and 234,810 um2 of cells.

Top
---

The first whole run of the top on the rebuilt partition was stopped at the same stale pending row
of its bench. The second, with the rows removed (``build/signoff/rhc_top_b2_pass``), is the
record::

   SIGNOFF FAIL rhc_top_b2 (not signed off): 28 passed; failed: mutants, levels

- Setup +0.812 ns, hold +0.032 ns, 92.919 mW for the whole design against 141.6, bounding box
  4,994,400 um2; drc, lvs, ir, bench (15 of 15 items) and coverage pass.
- mutants: 25 of 30 caught (83.3% against 85%). Survivors 7 (a partition's registered
  edge_lo_in_valid inverted), 8 (the link's upward_valid without its reset), 15 (a shot buffer
  macro's read enable stuck at 1), 18 (the lock synchronizer's clock inverted at the PLL's
  REF_CLK pin) and 31 (a bank's port-free term with the stencil's enable stuck at 1) need better
  tests; this stands in signoff/pending.
- levels: it read the partition's first, failed report in ``build/signoff/rhc_stripe_b2``, not the
  passing run in ``build/signoff/rhc_stripe_b2_pass``; in ``make signoff`` both runs use the
  default folders. It was not run again.

What failed or went unchecked
-----------------------------

- The kit's extra DRC rules on the two-bank top's GDS were started on the first top and stopped
  when that top was laid out again; they have not run on the final one.
- ``make views-b2`` and CI with the grade's steps were not run on the final layouts.
- No release run of all five levels from a clean clone was made.
