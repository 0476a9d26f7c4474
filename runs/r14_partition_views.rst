Partition views read back
=========================

Run r14 reads the partition's hand-off views as an integrator does, on the release 1.0 build of run
r13. ``make handoff-check`` now checks both levels. For ``rhc_stripe`` it reads the LEF and the
functional Liberty of one corner under a wrapper with the same ports, takes the clocks, constants,
load and derates of ``rhc_stripe.func.sdc``, and times every port. Each port's slack is then held
within 20 ps of the same probe on sign-off's netlist (``layout/final.v``) with sign-off's SPEF of
that corner. Neither layout nor view was rebuilt, and the top's 65 items gave the lines of run r13.
Each level writes its summary to ``build/handoff_check/<level>/handoff_check.txt``, and both took
6 seconds together.

::

   $ make handoff-check
   hand-off check of the top: 65 passed, 0 failed
   FAIL slow output late: 64 ports, largest difference 0.080 ns between the timing view and sign-off's
     netlist (margin 0.020; at edge_lo_out_data[7], slack 4.278 in the view, 4.198 ns in the netlist)
   FAIL typ output late: 64 ports, largest difference 0.085 ns between the timing view and sign-off's
     netlist (margin 0.020; at edge_lo_out_data[7], slack 5.457 in the view, 5.372 ns in the netlist)
   hand-off check of the partition: 9 passed, 12 failed

The names agree. The LEF and Liberty have the same 155 signal pins at every corner, ``clk`` is a
clock pin, both SDCs name only existing ports, and the functional SDC gives every one of the 152
data ports a min and a max delay. The slacks do not agree. All 12 slack items fail, by 0.073 to
0.085 ns. In sign-off's timing every output has less late slack (by 0.062 to 0.085 ns) and more
early slack (by 0.058 to 0.077 ns), and most inputs have more setup slack, because the clock
arrives later there.

Cause
-----

The partition's Liberty views are written by the view script from the flow's own extraction, and
they agree with it. The same sessions with the hand-off's ``rhc_stripe_<corner>.spef`` in place of
sign-off's gave 21 passed, largest difference 0.001 ns. Both extractions use the same rules file
and the same 12% capacitance scaling at slow and fast. The flow's database, however, holds via
resistances a tenth of the technology LEF's (2.0 ohm for Via1 to Via4, 0.4 and 0.22 ohm for TopVia1
and TopVia2). Sign-off sets the LEF's values on every cut layer before it extracts.

.. list-table::
   :header-rows: 1

   * - Typical corner
     - Flow's SPEF (hand-off)
     - Sign-off's SPEF
   * - total wire resistance
     - 0.23 of sign-off's
     - 1
   * - total capacitance
     - 1.025 of sign-off's
     - 1
   * - latest clock pin, func SDC, slow
     - 1.72 ns
     - 1.79 ns

Two slow views written in a scratch folder, neither of them handed over, confirm the cause.

.. list-table::
   :header-rows: 1

   * - Slow view given with ``--liberty slow=``
     - Slow items
     - Largest difference
   * - hand-off view (flow's extraction)
     - 2 passed, 4 failed
     - 0.082 ns
   * - flow's extraction with sign-off's cut resistances
     - 6 passed
     - 0.020 ns, at the margin
   * - written on sign-off's own slow SPEF
     - 6 passed
     - 0.002 ns

The fix is to write the partition's views, Liberty and SPEF, from sign-off's extraction of each
corner. Setting the cut resistances alone leaves the 2.5% capacitance gap and meets the margin only
just. The fix changes the view script and the views, so this run did not make it. The miss stood
in ``signoff/pending`` under ``handoff_check_partition`` until run r15 wrote the views of both
levels from sign-off's extraction.

The top's check compares its views with the hand-off's own SPEF, which is extracted the same way,
so it cannot see this gap. A session of that check with sign-off's SPEF of the top in place of the
hand-off's gave 33 passed and 32 failed, largest difference 0.114 ns (fast shift output late). This
was run once by hand and is not part of ``make handoff-check``.

Bad views
---------

The check was seen to fail on two bad inputs, each by more than the known miss.

- The fast Liberty given as the slow one
  (``scripts/handoff_check --level rhc_stripe --liberty slow=build/handoff/rhc_stripe/rhc_stripe_fast.lib``)
  failed the four slow items by 0.713 to 1.917 ns, against 0.073 to 0.082 ns for the hand-off view.
  The names still agreed, as they must.
- A functional SDC without ``edge_hi_out_*`` in its output list (made with ``sed`` and given with
  ``--sdc``) failed ``func SDC delays: 152 data ports of the LEF, 17 of them without a min and a
  max delay: edge_hi_out_data[*] edge_hi_out_valid``.

What went unchecked
-------------------

- The partition's shift mode is not timed, because its hand-off has no shift-mode Liberty. Its SDC
  was checked for port names alone, and the summary says so.
- The views were not rewritten, so the check was not seen to pass on hand-off views of the
  partition. It passed only on the scratch slow view above.
- As for the top, the check's load and slew fall on table points, so it does not test the
  interpolation between points.
