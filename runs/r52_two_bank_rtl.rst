Two-bank grade: cycle 6 in synthesis, and release 1.6's netlists unchanged
==========================================================================

Run r52 synthesizes the partition of release 1.7's two-bank grade before its RTL was settled, to
decide whether the straddling shot's second word fits cycle 6 at 7.273 ns (design review B2-1),
and checks that the RTL, at release 1.6's settings, still gives release 1.6's netlists.

Cycle 6
-------

The partition was synthesized at the grade's settings (two 512x64 banks, two stencil cells) by the
project's synthesis script, twice:

- at 7.273 ns, where synthesis builds the smallest netlist that meets the clock and every class
  ends near zero slack, the worst path (the straddle select into the row-sum register) at
  +0.025 ns;
- at 6.154 ns with the macros' read paths cut, to see how fast cycle 6 can be made. It met the
  clock, and the worst path of the partition was again cycle 6, from the straddle select through
  the second word's lane select, the column weights and their sum into the row-sum register,
  arriving at 5.710 ns against 5.754 ns required.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis of the two-bank partition
     - at 7.273 ns
     - at 6.154 ns, reads cut
   * - cells and macros (um2)
     - 482,896
     - 494,106
   * - worst path, slack (ns)
     - cycle 6, +0.025
     - cycle 6, +0.044

Cycle 6 therefore fits with over 1.1 ns left at 7.273 ns for the wires from the capture flops and
the derates, and the latency stays at 15 cycles. Release 1.6's partition synthesized to
603,876 um2 with four macros.

A first bench run of the merged RTL at the grade's settings, before the dispatcher's rule before a
straddling shot, stopped in ``+test=random`` on the bank's pending-deposit assertion: two plain
shots two cycles apart and a straddling one two cycles later take the first shot's free cycles
(design review B2R-1, found in the review at the same time). With the rule in, the workload run
gave 729 milli, a 2,090-cycle step and a latency of 15.

Release 1.6's settings
----------------------

With no defines, both levels synthesize to release 1.6's netlists byte for byte (compared with
the netlists of ``make release RELEASE=1.6``, run r53), so the three levels of release 1.6 keep
their layouts. The partition's netlist is also proved equal to the new RTL by the equivalence
checker (``make equivalence``). Keeping the netlists identical took three rules in the RTL: the
grade's registers sit in generate blocks that the four-bank build does not elaborate, the
grade's choices inside procedures and expressions are constant conditions, and an expression of
the four-bank build keeps its operator order. One step-end term written as a conditional
expression changed the four-bank netlist until it was written with parameters in the same order.
