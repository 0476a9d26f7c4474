Final top layout and its sign-off
=================================

Run r08 rebuilt the top with chain 10's new port budget in the flow constraints. The budget
changes timing-driven placement, so the whole layout moved, and the partition's GDS had been
streamed again since r06. The flow gave the same checks as before: no router violation, no
antenna violation and clean halo wires. Two rebuilds from the same inputs wrote the same DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Cell area (um2)
   * - detailed placement
     - 0.817
     - -0.598 (ideal clocks)
     -
     - 449,046
   * - clock tree, after repair
     - 0.634
     - 0.100
     -
     -
   * - global route
     - 0.804
     - 0.085
     - 188
     - 470,254
   * - final, extracted
     - 0.898
     - 0.097
     -
     - 470,254

Clock balance at the end of the tree step, in ns (``4_clock_balance.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins
     - Partition flops (pin plus view)
     - Top flops
     - SRAM pins
     - core_clk_out
     - Port registers' mean
   * - slow
     - 0.63 to 0.65
     - 1.89 to 1.91
     - 1.74 to 1.83
     - 1.14 to 1.20
     - 1.78
     - 1.78
   * - fast
     - 0.31 to 0.34
     - 0.87 to 0.90
     - 0.82 to 0.90
     - 0.57 to 0.63
     - 0.84
     - 0.86

The top's share of insertion, up to the partitions' clock pins, is 0.65 ns against 3.0 ns, and
the deepest partition flop sits at 1.91 ns against 5.1 ns across both levels.

Sign-off
--------

The first whole run on this layout started while the partition's own run was being redone, so
it found no run of the partition's that had passed drc and lvs on its GDS. Its lvs stopped at
``inside/rhc_stripe`` and its drc would have read the partition in full again, so it was stopped.
Once the partition's run passed, a run on the same files passed every check but two, each on a
pending row that no longer matched a fault: the partition's level and the SRAM markers of r07.
Both rows went, and the recorded run that followed gave the verdict below.

::

   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - setup slack, func
     - 1.009
     - 2.275
     - 2.867
   * - hold slack, func
     - 0.287
     - 0.154
     - 0.079
   * - hold slack, shift
     - 0.202
     - 0.113
     - 0.052
   * - port register skew, core_clk
     - 0.077
     - 0.057
     - 0.043

Clock slew was 71 ps at the typical corner, IR drop 0.063% on VDD and 0.015% on VDDA, and the
main deck found no marker with the partitions and the SRAMs as black boxes. The kit's extra rules
were not run at the top (``[decks] extra_rules = false``), since each partition runs them.

The project's own checks agree on this layout: flat timing across both levels passes in both
modes at both corners, the deepest clock pin is reached 2.08 ns after the PLL output (0.69 ns
of it in the top), no other signal net comes within 25 um of the PLL, and VDDA drops 0.2 mV.
With extracted wires core_clk_out switches at 1.755 ns against the port registers' mean of
1.770 ns at the slow corner.

The kit's antenna deck, changed so that a diode joined only through higher metal does not count,
found no marker in the final GDS (12 minutes). Sign-off's own antenna check reads the partition's
abstract, which carries no antenna values, so this deck is what shows the partition edges.
