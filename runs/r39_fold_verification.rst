Function checks of the folded STATUS[4] sources
===============================================

From commit ff4e647 the DOSE_CLAMPED patch of release 1.4 is part of ``rtl``, ``tb``, ``model`` and
``tests/cases``, and the top's design description runs ``+test=dose_clamped``. Run r39 checks that
the folded sources give what release 1.4's ECO bench gave on the patched copy, and looks for weak
spots of the bench in the logic that the fold adds: the flag and its clear in ``rhc_regs``, the
clamp flag of ``rhc_dose_scale`` and its wiring in ``rhc_top``.

What ran
--------

- The patch applied to the sources of release 1.4 (0ceebcf) gives exactly the files of ff4e647
  (``diff -r`` of ``rtl``, ``tb``, ``model`` and ``tests`` is empty).
- At 00e799c, with core_clk_out_in renamed: ``make verify-rhc_top`` and ``make verify-rhc_stripe``
  with ``SIGNOFF_ARGS="-j 4"`` (lock, design, bench, coverage and mutants), and ``make model-test``
  (65 passed).
- 23 mutants of the fold's lines, written by hand into copies of the RTL, each run through the ten
  runs of ``rhc_tb`` in the simulator (``tools/simulate``, seed 1).
- At 0164902, with the bench's new READOUT phase: the top's checks again, in
  ``build/signoff/r39_rhc_top``.

::

   PASS  bench        14 of 14 items passed, 508 s
   PASS  coverage     5 of 5 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 748 s
   figures: bench_shot_rate_milli=835 bench_step_cycles=1056 bench_stencil_cells=4 bench_max_latency=15 bench_two_word_rate_milli=500
   dose clamped: a STATUS write meets the shot's cycle 14 at offset 20, the shot leaving 44 cycles after the aligned edge (request at 26, acknowledge at 68)
   dose clamped: a READOUT write first reaches the shot's cycle 14 at offset 21
   core clock 6.154 ns, core_clk_out_in 6.154 ns, reference 40.000 ns, FB_DIV 13, OUT_DIV 2

Every run printed the last line, so the forwarded clock checks run on the renamed port.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - rhc_top
     - Release 1.4 ECO bench, patched copy
     - Folded sources (00e799c)
     - With the READOUT phase (0164902)
   * - Runs passing
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Lines
     - 99.5% (789 of 793)
     - 99.50% (789 of 793)
     - 99.50% (789 of 793)
   * - Branches
     - 99.0% (309 of 312)
     - 99.04% (309 of 312)
     - 99.04% (309 of 312)
   * - Mutants, all
     - 27 of 30
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants, control
     - 17 of 20
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The lines and branches not reached are the ones of release 1.4 (the lane clamp,
rhc_stencil_lane.sv:55 to 58, and rhc_dispatch.sv:201). The draw is the same mutant for mutant, and
every verdict is the same in all three columns. The partition, whose RTL the fold leaves alone, gave
run r21's figures: 28 of 30 and 18 of 20 caught with ``rhc_stripe_tb`` (93.3% and 90%; 80% of
control by ``rhc_tb`` alone), and 100% of its 337 lines and 112 branches (98.8% and 98.2% by
``rhc_tb`` alone).

Mutants in the fold's logic
---------------------------

Sign-off's draw has one, number 14 (``rhc_regs.sv:57``, ``u_regs.status_clear`` stuck at 0), and
``dose_clamped`` catches it. Its six survivors (7, 17, 19, 94, 105 and 111) lie in logic that the
fold does not change, with the verdicts of the verification notes.

Of the 23 hand-made mutants, 20 fail the bench as it was folded:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - First failing check
   * - flag stuck at 0; STATUS bit 4 read as 0 or read in bit 5; clamp flag stuck at 0 or
       qualified by READOUT instead of its inverse; the clear taken in every cycle
     - DOSE_CLAMPED after 0x8001 at 0xFFFF
   * - clear ignored; clear only with bit 4 of the written data
     - DOSE_CLAMPED after writing 0x0000 to STATUS
   * - clear before set in one cycle
     - dose clamped offset 20: a STATUS read saw 0 and a write left 0
   * - clear on a read of STATUS
     - DOSE_CLAMPED after 0x8001 at 0xFFFF (a later read)
   * - clear without access_valid
     - DOSE_CLAMPED before a STATUS write with a clamped shot at the port
   * - clear on a write to any address; on address bits 3 to 0 alone
     - DOSE_CLAMPED after writing 0x0000 to 0x00; after writing 0xffff to 0x11
   * - flag reset to 1; flag without reset; set without result_valid
     - DOSE_CLAMPED after reset
   * - compare at 0xFFFF or more in place of above 0xFFFF; dose bit 15 in place of the carry;
       set by result_valid alone
     - SP-1: DOSE_CLAMPED after full doses at the reset table
   * - clamp flag without the READOUT term
     - dose clamped heat on the hot cell

Three passed every run: the set one cycle late, the set two cycles late (a register, or two,
between ``result_valid & result_clamped`` and the flag), and the clamp flag qualified by READOUT
one cycle late. The set-against-clear sweep compares a read with a write at the same core access,
and both see a late set alike, so the only trace was the crossing moving from offset 20 to 19 and
18. Nothing in the bench said where that crossing must lie, because the bench does not fix the
register port's latency in core cycles.

Fix
---

The ``dose_clamped`` run now sweeps a CTRL.READOUT write over the same twelve offsets, against the
same clamping shot. The interface specification takes the clamp and READOUT in the shot's cycle 14,
so a READOUT write first reaches the shot whose cycle 14 follows its core access, one offset after
the STATUS crossing, whatever the port's latency. Each shot must also leave with the dose and bit 4
at 1, or with its temperature and bit 4 at 0. The output check accepts either field for this one
shot and records which one left. On the same copies:

::

   (set one cycle late)  BENCH FAIL at 147840.0 ns, core cycle 23897: dose clamped: a READOUT write
     first reaches the shot at offset 21 and a STATUS write first leaves the set at offset 19,
     expected one offset apart
   (set two cycles late) ... a STATUS write first leaves the set at offset 18, expected one offset apart
   (READOUT one cycle late) BENCH FAIL at 141600.0 ns, core cycle 22883: dose clamped offset 21:
     a READOUT write left the shot's temperature field and DOSE_CLAMPED 1

All 23 copies now fail ``dose_clamped``. The RTL passes all ten runs in the simulator and in
sign-off's bench (Verilator).

Not checked
-----------

- The hand-made mutants ran at RTL only, and gatesim was not run on the new bench.
- The partition's design description runs eight of the ten runs (not ``diffusion_limit`` or
  ``dose_clamped``), so the partition's figures do not include them.
