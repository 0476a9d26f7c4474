PLL ratio in the benches
========================

Run r20 gives the benches the PLL ratio that the design is built with, so that they can judge the
162.5 MHz grade (25 MHz x 13 / 2, 6.154 ns) on release 1.2's RTL. Until now the top bench held the
core and forwarded clocks to 2/11 of the reference period, and ``rhc_top`` tied the dividers to the
constants 11 and 2. The runs below were made at commit d4cbe07, each with ``-j 4`` and its own
folder under ``build/signoff``.

::

   $ signoff run signoff/rhc_top.toml -D description=rhc_top_162mhz --only lock,design,bench --out build/signoff/r20_bench_top_162mhz -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 90 s
   figures: bench_shot_rate_milli=835 bench_step_cycles=1056 bench_stencil_cells=4 bench_max_latency=15 bench_two_word_rate_milli=500
   $ signoff run signoff/rhc_stripe.toml -D description=rhc_stripe_162mhz --only lock,design,bench,coverage --out build/signoff/r20_bench_stripe_162mhz -j 4
   PASS  bench        10 of 10 items passed, 188 s
   PASS  coverage     4 of 4 items passed, 189 s
   figures: bench_shot_rate_milli=835 bench_step_cycles=1056 bench_stencil_cells=4 bench_max_latency=15 bench_two_word_rate_milli=500

Cause
-----

The top bench turned the partition's +period_ns back into the reference period with a fixed 11 / 2
and ended every run with a check of both forwarded clocks against 2/11 of the reference period. On
the 13 / 2 design the release 1.2 bench therefore fails all eight runs on that check alone, and on
nothing else (``build/signoff/r20_before_top_162mhz``, the release 1.2 bench from df0028d with the
13 / 2 description):

::

   BENCH FAIL at 109520.0 ns, core cycle 17670: core clock period 6.154 ns, expected 7.273 ns
   BENCH FAIL at 109520.0 ns, core cycle 17670: core_clk_out_west period 6.154 ns, expected 7.273 ns
   BENCH FAIL 2 failures in test workload

Three other times in the top bench were nanoseconds where fractions of a core cycle were meant: the
core reset released 1.6 ns after a core edge, and the short core reset pulses from 0.8 to 2.8 ns
after an edge. At 6.154 ns they still fall inside the 3.077 ns high phase and fail nothing, but
below a 5.6 ns period the pulse would reach the falling edge. The watchdog was 1 ms of simulated
time.

Fix
---

- ``rtl/rhc_pll_ratio.svh`` defines ``RHC_PLL_FB_DIV`` and ``RHC_PLL_OUT_DIV``, 11 and 2 unless
  defined beforehand. ``rhc_top`` takes its parameters ``FB_DIV`` and ``OUT_DIV`` from them and
  ties the PLL's divider pins to the parameters.
- Both benches include the same header. The top bench converts the partition's period and checks
  the forwarded clocks with OUT_DIV / FB_DIV, and prints the periods with the ratio. The core reset
  times are 0.22, 0.11 and 0.275 of the core period, the same times at 11 / 2. The watchdog counts
  25,000 reference cycles. Without +period_ns the partition bench runs at the header's period.
- ``designs/rhc_top_162mhz.json`` and ``designs/rhc_stripe_162mhz.json`` are release 1.2's
  descriptions with the defines ``RHC_PLL_FB_DIV=13`` and ``RHC_PLL_OUT_DIV=2``, and the
  partition's with a 6.154 ns clock. The sign-off configurations take the description from the
  variable ``description`` (default ``rhc_top`` and ``rhc_stripe``), and make from ``GRADE``
  (``make bench GRADE=162mhz``).
- After the runs above the two descriptions became generated files (commit e05cbd1).
  ``make grade-descriptions`` writes them from the release's, and a CI step fails when they differ
  from what it writes. In a scratch clone with a run added to ``designs/rhc_top.json`` alone, the
  step's command exited 1, and 0 without that commit. The generated descriptions hold the same
  keys and values as the hand-written ones, plus a ``generated`` note, and gave the same result
  (``r20_gen_top_162mhz``, ``r20_gen_stripe_162mhz``: every run passes, same figures).
- The release descriptions list ``rtl`` as include folder, synthesis reads headers from it, and the
  reset check passes a description's include folders and defines to the simulator.

``make synth`` after the change gave both netlists byte for byte equal to release 1.2's (sha256
``70aba679...`` for ``rhc_top.v``, ``839a052f...`` for ``rhc_stripe.v``). The partition's
equivalence check (``make equivalence``) passed, and the four-state reset check passed on the RTL
with both the release and the 162.5 MHz description (2,287 and 2,312 core cycles watched).

Mismatched ratio
----------------

A copy of the top whose ties stay the constants of release 1.2 was judged with the 13 / 2
description. The patch, applied to a copy of ``rtl/rhc_top.sv`` under ``build/mismatch/rtl``:

::

   --- a/rtl/rhc_top.sv
   +++ b/rtl/rhc_top.sv
   @@ -49,8 +49,8 @@
      logic [1:0] pll_out_div;

      // Core clock: reference x FB_DIV / OUT_DIV
   -  assign pll_fb_div = 6'(FB_DIV);
   -  assign pll_out_div = 2'(OUT_DIV);
   +  assign pll_fb_div = 6'd11;
   +  assign pll_out_div = 2'd2;

The description ``build/mismatch/rhc_top_162mhz.json`` is ``designs/rhc_top_162mhz.json`` with
``rtl/rhc_top.sv`` replaced by the copy. Every run fails, on the period check alone:

::

   $ signoff run signoff/rhc_top.toml -D description=../build/mismatch/rhc_top_162mhz --only lock,design,bench --out build/signoff/r20_mismatch -j 4
   core clock 7.272 ns, core_clk_out_west 7.272 ns, reference 40.000 ns, FB_DIV 13, OUT_DIV 2
   BENCH FAIL at 127400.0 ns, core cycle 17412: core_clk_out period 7.272 ns, expected 6.154 ns (reference 40.000 ns x 2 / 13)
   BENCH FAIL at 127400.0 ns, core cycle 17412: core_clk_out_west period 7.272 ns, expected 6.154 ns (reference 40.000 ns x 2 / 13)
   BENCH FAIL 2 failures in test workload
   SIGNOFF FAIL rhc_top (not signed off): 2 passed; failed: bench

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (``build/signoff/``)
     - Verdict
     - Core clock in the runs
     - Rate, step, latency, two-word rate
   * - release 1.2 bench, 13 / 2 (``r20_before_top_162mhz``)
     - 8 of 8 runs fail
     - 6.154 ns, 7.273 expected
     - 835, 1,056, 15, 500
   * - top, 11 / 2 (``r20_bench_top``)
     - 8 of 8 runs pass
     - 7.272 ns
     - 835, 1,056, 15, 500
   * - partition, 7.273 ns (``r20_bench_stripe``)
     - 7 of 7 runs pass
     - 7.274 ns
     - 835, 1,056, 15, 500
   * - top, 13 / 2 (``r20_bench_top_162mhz``)
     - 8 of 8 runs pass
     - 6.154 ns
     - 835, 1,056, 15, 500
   * - partition, 6.154 ns, with its own bench (``r20_bench_stripe_162mhz``)
     - 7 of 7 runs and ``rhc_stripe_tb`` pass
     - 6.154 ns
     - 835, 1,056, 15, 500
   * - mismatched ties, 13 / 2 (``r20_mismatch``)
     - 8 of 8 runs fail
     - 7.272 ns, 6.154 expected
     - 835, 1,056, 15, 500

The bench check of the partition at 6.154 ns reads ``clock/clk pass period_ns is 6.154; the runs
applied 6.154 ns``. The 162.5 MHz workload run ends at 110 us of simulated time against 127 us at
11 / 2, with 17,670 core cycles against 17,412.

Coverage and mutants of the final benches with the release descriptions (``--only
lock,design,bench,coverage,mutants``, ``r20_verify_top`` and ``r20_verify_stripe``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run r19)
     - This run
   * - coverage, lines / branches, top
     - 99.49 / 99.03%
     - 99.49 / 99.03%
   * - coverage, lines / branches, partition, ``rhc_tb`` alone
     - 98.8 / 98.2%
     - 98.8 / 98.2%
   * - coverage, lines / branches, partition, both benches
     -
     - 100 / 100%
   * - mutants, all / control, top
     - 86.7 / 85%
     - 86.7 / 85%
   * - mutants, all / control, partition, ``rhc_tb`` alone
     - 93.3 / 80%
     - 93.3 / 80%
   * - mutants, all / control, partition, both benches
     -
     - 93.3 / 90%

We compared each mutants.csv with that of a sign-off run on release 1.2's RTL and bench. The top's
54 mutants are the same, with the same verdicts. Only mutant 17's line moved (``rtl/rhc_top.sv`` 49
to 55), and three mutants (29, 90 and 106) were first caught by another run. The survivors are
still 7, 17, 19, 27, 94, 105 and 111. The partition's 52 mutants and verdicts are unchanged, with
survivors 21, 28, 102 and 104. Coverage and mutants took 286 and 629 s at the top and 308 and
389 s at the partition.

What failed or went unchecked
-----------------------------

- Only function was run at 13 / 2. Synthesis takes no defines yet, so ``make synth`` builds release
  1.2's netlists whatever the grade, and gatesim, timing and layout at 6.154 ns were not run. The
  limits still give core_clk 7.273 ns.
- The register port's time-outs and the drain and wait limits count reference cycles, which hold
  for a faster core. A slower grade than 137.5 MHz would need them read again.
- A first ``make synth`` after a change to an input that both levels share rebuilt only the top,
  because the partition's input stamp is read before the stamp rule rewrites it. A second call
  rebuilt the partition. The equality above is from the second call.
