Sign-off of both levels and the own checks
==========================================

Run r09 is the whole sign-off of each level on the layouts of runs r03 (partition) and r08
(top), followed by the project's own checks on the same files. The partition's run with
``--record`` passed every check but its ``record`` row, which no longer matched a fault. With the
row removed, the next whole run passed. The top then passed on the same partition GDS, recorded.

::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks read sign-off's extraction of both levels. The flat-timing and insertion scripts
first refused the top, because a placement DEF written again from an old database was newer by
date than the final DEF. They now date a stage by its database.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat setup / hold, func, slow and fast
     - >= 0
     - +0.936 / +0.065 ns
   * - flat setup / hold, shift, slow and fast
     - >= 0
     - +5.801 / +0.065 ns
   * - port registers' spread (shot input, output, register port)
     - 300 ps
     - 38, 59, 4 ps at the slow corner
   * - insertion from u_pll/CLK_OUT, 16,727 pins
     - 5.1 ns
     - 2.081 ns (top 0.73 ns, partition 1.39 ns)
   * - PLL halo
     - no signal wire
     - 0 nets
   * - VDDA and VSSA drop at the PLL
     - 12 mV
     - 0.198 mV each
   * - channels 0 to 1 and 3 to 2
     - 50 um
     - 20 um
   * - partition utilization
     - 52% +- 2
     - **54.2%**, a miss
   * - scan shift, 2 + 11 chains
     - intact
     - all intact at their stitched lengths
   * - four-state reset check
     - no unknown control output
     - pass, 2,287 core cycles and 6 shots

What failed or went unchecked:

- Partition utilization is 54.2% after routing, against 52.2% at placement. The clock tree, hold
  buffers and antenna cells add about two points. The outline was sized for 52% at placement, so
  the band would need about four more rows to end at 52%. This stays open in ``signoff/pending``.
- The kit's extra DRC rules ran only at the partition level.
- core_clk_out's lead for the neighbour is not specified (open item).
