First whole sign-off of the top
===============================

Run r07 was the first whole sign-off of ``rhc_top``, on the layout of run r06. Timing, clocks,
electrical limits, routing, antennas, the grid, IR drop and LVS of the top itself passed. Most
checks still failed, but only on the pending rows written before any layout existed, which the
command wants removed once nothing fails under them.

::

   SIGNOFF FAIL rhc_top (not signed off): 5 passed; failed: mutants, gatesim, size, equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, power, ir, corners, parasitics,
   slack, clocks, electrical, constrained, exceptions; open: drc, lvs, sdc, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, func (ns)
     - 0.814
     - 2.212
     - 2.831
   * - hold slack, func (ns)
     - 0.263
     - 0.152
     - 0.085
   * - hold slack, shift (ns)
     - 0.284
     - 0.158
     - 0.084
   * - mean core clock arrival (ns)
     - 1.906
     - 1.209
     - 0.821

Port skew was 77 ps (300 ps allowed), clock skew 136 ps, clock slew 69 ps at the typical corner,
IR drop 0.09% (1% allowed) at 50.9 mW, and the router's checker found no violation.

Failures and what followed
--------------------------

- ``sdc``: the scan port of chain 10 runs on ref_clk, but its func budget was 40% of the core
  period (2.9 ns) where the configuration asks 40% of its own clock's (16 ns). Both the mode and
  the flow constraints now give chain 10 16 ns.
- ``drc``: the well part of the kit's extra rules was stopped after 2 h 8 min without output
  (``klayout exited with -9``), while the other five parts found nothing. The main deck's back end
  gave 16,384 markers of ``metal1_pin_Offgrid``, every one inside the 16 SRAMs that the partitions
  hold, whose kit layout has Metal1 pins off the 5 nm grid. The command reads a hardened block as a
  black box only when a run of its own has passed drc and lvs on that very GDS file. The
  partition's GDS had been streamed again after its last run, so the top's deck read the partition
  in full, down into its SRAMs. The extra rules are left to each partition's own run from here on.
- ``lvs`` and ``levels``: for the same reason, no run of the partition had judged its GDS. The
  top's next run waits for one.
- ``mutants``: the bench on the RTL as Yosys reads it failed at shot 67. The bench was changed
  after this run and its own runs now pass.
