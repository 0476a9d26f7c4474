RTL of release 1.6: centre row read again, dose written back, fraction register
===============================================================================

Run r47 builds and verifies the three reviewed changes of the specification's section Release 1.6
(P1, T1 and T3, design review AR16-1 to AR16-14) on release 1.5's locked bench, model and vectors,
with synthesis at high effort (P2, run r46).

Changes
-------

- P1, ``rhc_stencil``: in sweep j the stencil reads row j-1 from the two banks of its parity, which
  the south read and the write of that sweep leave idle, in the slot that uses each word (11 reads
  a sweep). The lanes take the centre word from its bank's capture flops and the east and west
  cells from the other bank's. The centre line buffer (512 flops) and east_saved (16) are gone;
  the north line buffer stays. Both new selects read zero outside a step.
- T1, ``rhc_dose_scale`` and ``rhc_out_queue``: each word store entry's dose field has its own
  clock gate and an AND-OR select on one-hot enables, and takes the new dose in cycle 14 through a
  write-back counter of its own. The output queue keeps time stamps, pointers and its count, which
  it passes to the dose scaling for an assertion (the write-back entry is the release entry plus
  the count).
- T3: the interpolation reads its fraction from ``temperature_11[10:0]``.

Verification
------------

``make verify-rhc_stripe`` and ``make verify-rhc_top`` (lock, design, bench, coverage and mutants)
on the merged RTL, four threads each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rhc_stripe
     - rhc_top
   * - bench items
     - 11 of 11
     - 14 of 14
   * - rate, step, latency, two-word rate
     - 835, 1,056, 15, 500
     - 835, 1,056, 15, 500
   * - lines, branches
     - 100%, 100%
     - 99.52%, 99.09%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 26 of 30, 18 of 20

Survivors in changed logic, each listed in the verification notes with its reason: partition
mutant 28 (the last sweep that reads the centre row raised from 128 to 160), which the partition
activity check catches (613 and 614 reads of a bank against 608), and top mutant 28 (a bit of the
output queue's read pointer increment), which now reaches only MAX_LATENCY. The other survivors
are in logic that release 1.6 does not change.

- The partition's equivalence proof passed (EQUIVALENT, exit 0), and reset reach passed.
- The activity checks failed on the new RTL until their benches took the new rules (608 reads a
  bank in a step, and the dose fields' gates at an issue and a write-back); both then passed on the
  RTL. The dose-field rule failed on a copy whose gates all opened at each write-back.
- At two stencil cells, in a copy of the sources outside the repository with the package set to
  2, the top bench's boundary, vectors, workload and diffusion_limit runs and the partition bench
  passed (step 2,095 cycles). With the north words loaded in the word's first half the boundary
  run failed 1,458 checks.

Synthesis
---------

.. list-table:: Synthesized standard cells, scan flops at their scan size (um2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.5 RTL
     - Release 1.6 RTL
     - Change
   * - rhc_stripe
     - 304,338
     - 265,075
     - -39,263 (-12.9%)
   * - rhc_top
     - 380,605
     - 369,773
     - -10,832 (-2.8%)

Both at high effort. The partition has 2,332 registers against 2,860 and meets the clock by
0.03 ns on the estimate, the top 4,330 against 4,640, by 0.04 ns. P1 saved more than its estimate
(about 36,000), T1 and T3 less than theirs (13,200 to 15,400). The top's netlist has 2,514
a22oi cells against 2,247 on release 1.5's RTL, most of them the dose fields' selects, and 693
more cells in all. Not run here: layout and sign-off, which runs r48 and r49 take.
