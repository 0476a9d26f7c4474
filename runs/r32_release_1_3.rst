Release 1.3, the 162.5 MHz grade
================================

Run r32 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` and then ``make views`` in a clean clone
at commit b71104f, with an empty build folder, on 15 cores (layout at 4 threads). Release 1.2 was
rebuilt beside it by ``make release RELEASE=1.2 SIGNOFF_ARGS="-j 4"`` in the working tree, for the
power comparison; its DEFs again equal run r19's (SHA-256 ``169e8186beed...`` and
``36d15ab89e32...``), and it passed sign-off at both levels as in run r30.

::

   === synthesis: pass (4 s)
   === partition layout: pass (79 s)
   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === partition sign-off: pass (481 s)
   === top layout: pass (200 s)
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   === top sign-off: pass (674 s)
   FAIL func fast core_clk_out: lead 0.616 ns ... (table 0.58 +- 0.03)
   === own checks: FAIL (29 s)
   === scan shift, reset X check, clock gates and macro accesses, resets on held state: pass
   ci: 9 passed, 1 failed                                     (24 min 40 s in all)

Final DEFs: partition ``b7f07b72b606201d...``, top ``a99bcff50e58d859...`` (the first 16 hex
digits of SHA-256), the same as the working build's of runs r29 and r31. ``make views`` then took
30 s: hand-off check of the top 65 passed, 0 failed (largest difference 5 ps), of the partition 21
passed, 0 failed (2 ps). Each timing view is written in a session of its own corner. Excerpts are
in ``signoff/reports/``.

Lead trim
---------

The top's final report hook (``flow/rhc_top/lead_trim.tcl``) extracted the routed top with
sign-off's own extraction and sized the lines in two rounds (log of the top's 6_report step):

::

   lead trim round 1 core_clk_out: sg13g2_buf_8 and sg13g2_buf_4, leads 1.380/0.637 ns (slow/fast)
   lead trim round 1: core_clk_out_repeater_1 from sg13g2_buf_16 to sg13g2_buf_8
   lead trim round 1: output5727 from sg13g2_buf_16 to sg13g2_buf_4
   lead trim: 2 cells changed, 3 nets routed again
   lead trim round 2: no cell changed
   lead trim result core_clk_out: leads 1.353/0.616 ns (slow/fast), largest miss 0.036
   lead trim result core_clk_out_west: leads 0.969/0.397 ns (slow/fast), largest miss 0.009

The root delay stayed at one sg13g2_buf_16 stage; the smaller sizes left more lines off. This is
the third attempt at core_clk_out's fast lead (after run r28's sizing at the clock tree step and
run r29's recalibrated targets), and it stays 0.006 ns outside; ``signoff/pending`` lists it.

Figures
-------

Sign-off: setup +0.175 ns (partition) and +0.182 ns (top), hold +0.090 and +0.069 ns, power
15.688 and 102.957 mW, IR drop 0.026% and 0.084% (VSS), partition utilization 52.3%, channels
20 um, insertion 2.454 ns, SRAM leads 40 of 40 inside their bounds, PLL supply drop 0.274 mV.
Flat timing across both levels: func +0.175 / +0.069 ns, shift +4.093 / +0.072 ns. Mutants 90% /
85% (top) and 93.3% / 80% (partition); coverage as release 1.2.

Power against release 1.2 (``make power-report POWER_BEFORE=`` release 1.2's sign-off folder):
every unit rose 10 to 20% with the clock, the whole design by 15.6%; the energy of the workload
over its 12,288 shots is 0.918 nJ a shot against 0.924 (11,275.9 nJ in 109.52 us against
11,348.7 nJ in 127.40 us). The tables are in the specification's section Power. Power density
peaks at 359 mW/mm2 in the partition and 751 mW/mm2 at the top, on single upper-level clock
buffers (run r29 traced them); the maps are ``doc/images/*_power_release_1_3.png``.

Kit's extra rules and scan_en
-----------------------------

Outside the release bars, on the release's own GDS files in the same clone:
``signoff run signoff/rhc_top_extra_rules.toml --only drc`` passed, 3 of 3 items, 1066 s (top,
partitions as black boxes), and ``signoff run signoff/rhc_stripe.toml --only drc`` passed, 3 of 3
items, 1145 s (partition). The two ran side by side at four threads each.

Flat timing's scan_en pass (commit ef52983, run on this clone's layouts with ``--build``) times
scan_en in shift from the tester's window, 20 to 28 ns after each shift clock's edge: +10.473 ns
setup and +17.019 ns hold at the slow corner, +11.190 and +18.773 ns at the fast one. With a
change 0.5 ns after the edge (review case GR-9) it fails hold by 2.481 ns (slow) and 0.727 ns
(fast). A first version of the pass timed scan_en against scan_clk alone and failed setup by
23.8 ns at chain 10's flops, because the bound on the scan_clk to ref_clk crossing took those
paths; the pass now times each flop against its own clock's window.

What failed or went unchecked
-----------------------------

- core_clk_out's fast lead, 0.616 ns against 0.58 +- 0.03 ns: the only failed own check.
- The release's sign-off ran the top's drc without the kit's extra rules, as a release does; they
  ran separately as above.
- The scan_en pass ran at a later commit than the release, on the same layouts.
