Final layouts, whole sign-off and own checks
============================================

Run r11 rebuilt both levels after the shot unit's lane registers were cut to one a column (a
review of logic that never acts found the copies), then ran the whole sign-off of the partition and
of the top with ``--record`` and the project's own checks on the same files. Synthesis gave 15,280
partition cells (15,934 before the session's RTL changes) and the outline script took the band
down to 167 rows.

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rhc_stripe
     - rhc_top
   * - setup, func, slow
     - +0.820 ns
     - +0.564 ns
   * - hold, func and shift, fast
     - +0.082 ns
     - +0.079 ns
   * - port registers' skew, slow
     - 55 ps
     - 76 ps (core_clk), 13 ps (ref_clk)
   * - clock pin slew, typical
     - 62 ps
     - 68 ps
   * - static drop, VDD / VSS
     - 0.029% / 0.034%
     - 0.066% / 0.065%, VDDA 0.015%, VSSA 0.029%
   * - DRC, LVS, antennas, router
     - 0
     - 0
   * - power on the workload, typical
     - 26.6 mW
     - 157.4 mW
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.65%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 26 of 30 / 18 of 20

Own checks
----------

All passed (``make own-checks``, ``make scan-shift-sim``, ``make reset-xcheck``).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat setup / hold, func, slow and fast
     - >= 0
     - +0.563 / +0.051 ns
   * - flat setup / hold, shift, slow and fast
     - >= 0
     - +5.796 / +0.051 ns
   * - insertion from u_pll/CLK_OUT, 16,679 pins
     - 5.1 ns
     - 2.463 ns (top 0.69 ns, partition 1.77 ns)
   * - PLL halo
     - no signal wire
     - 0 nets
   * - VDDA and VSSA drop at the PLL, fed from one pad
     - 12 mV
     - 0.198 mV each
   * - partition utilization, routed
     - 52% +- 1
     - 52.3% (50.4% placed)
   * - channels
     - 50 um
     - 20 um
   * - core_clk_out lead, slow / typical / fast
     - 1.37 / 0.86 / 0.58 +- 0.03 ns
     - 1.371 / 0.860 / 0.582 ns
   * - core_clk_out_west lead, slow / typical / fast
     - 0.96 / 0.60 / 0.40 +- 0.03 ns
     - 0.961 / 0.595 / 0.398 ns
   * - scan shift, 2 + 11 chains
     - intact
     - all intact, partition chains 1,444 flops
   * - four-state reset check
     - no unknown control output
     - pass, 2,287 core cycles and 6 shots

The partitions' clock insertion rose from 1.39 to 1.77 ns against run r09, because the view
sessions now write the slow view from slow parasitics and the top balances its flops to it. The
insertion stays under half the 5.1 ns cap.

Hand-off views
--------------

``make views`` built every file in 50 s on these layouts, and its hand-off check passed 25 items and
failed 3. At each corner the top's Liberty has no arc for the 152 ports timed on core_clk, since that
clock starts at the PLL output inside the top, and the timing-model writer relates arcs only to
clocks that enter at a port. The ref_clk ports agree with the routed layout within 0.001 ns. This
was listed in ``signoff/pending`` (handoff_check) until run r13 gave the shot ports arcs related
to the forwarded clocks. Seen to fail on bad inputs: a fast Liberty read as
the slow one (1.146 ns off) and an SDC naming a missing port.

What went unchecked
-------------------

- The kit's extra DRC rules ran at the partition level only.
- The partition views are not checked as an integrator reads them, only the top's.
