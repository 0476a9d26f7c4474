First placement of both levels
==============================

Run r02 took both levels through global and detailed placement at 7.273 ns, before scan, with
5% OCV and 0.22 ns of setup uncertainty from the functional constraints.

Cause and fix
-------------

The first top placements missed setup by 2.4 to 7.3 ns. The worst paths ran from the shot
buffer's macros to their read-capture flops, which the placer had pulled towards the dispatcher,
and from the west input pins across the buffer band. We added placement regions that keep each
macro's capture flops beside its pins and the input registers beside the west edge, and moved the
input pins onto the buffer band. The shot buffer's RTL was then changed so that each macro's read
data goes into its capture flop with no enable in front, and the input pins go into plain
registers ahead of a three-entry shift queue.

The partition needed no change: its band was sized from the netlist at 52% utilization, which
made it 574.56 um tall against the plan's estimate of 460 um, because half of its cell area is
flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Setup WNS (ns)
     - Hold before the tree (ns)
     - Trial global route
   * - rhc_stripe
     - 1,620.48 x 574.56
     - +0.811
     - -0.174
     - 30 overflowing tracks, tightest 96%
   * - rhc_top
     - L-shaped, 3,571.7 x 1,549.8 box
     - +0.136 (was -2.4 to -7.3)
     - -0.226
     - 551 overflowing tracks, tightest 123%

Not checked here: scan (added in later runs), clock trees, routing. The top's trial global route
overflow is on tracks that still had free neighbours and was left for the routed runs.
