Top layout with scan, clock tree and routing
============================================

Run r06 took the top from its netlist to GDS with scan on, against the partition's final views
(1,620.48 x 627.48 um). The die is the L-shaped polygon of 3,637.9 x 1,655.6 um with a 397 um
spine. Each step below was run through ``make layout-final-rhc_top`` and is a few minutes of
work for the tools, so every fix was taken through the whole flow again.

Placement with scan
-------------------

With the partition's final abstract, the outline script's scan allowance (every flop counted at
its scan twin's size) gave a die that placed at the first try. The placer reported a minimum
feasible density of 0.648 against the target of 0.60 and raised its own target, which it may.
The outline therefore counts about 100,000 um2 more free area than the rows hold (the rows are
cut around every macro and the PLL halo), but routing stayed clean, so the outline was kept.
Chains 8 and 9 hold 2,554 and 2,553 core flops on scan_clk, chain 10 the 58 reference flops on
ref_clk, and chains 0 to 7 pass through the partitions.

Clock tree
----------

The tree builder read the partitions' insertion delay from the maximum clock tree path of their
timing views and balanced their clock pins against the top's own flops without help. At the slow
corner the partition pins sit at 0.69 to 0.73 ns, and with the 1.25 ns of the view the partition
flops come at 1.94 to 1.98 ns, against a mean of 1.93 ns for the top's flops. The shot buffer's
SRAMs are clocked 0.6 ns early, which helps their read paths.

The builder took the buffer of ``core_clk_out`` for a register and hung it on a leaf, so the port
came 0.19 ns after the port registers' mean. ``flow/rhc_top/clock_tree.tcl`` now moves that buffer
to the tree net and size that bring the port nearest the mean, and marks it dont_touch.

.. list-table::
   :header-rows: 1

   * - Slow corner (ns)
     - Stock tree
     - Forwarded clock tapped
   * - core_clk_out
     - 2.10
     - 1.92
   * - port registers' mean
     - 1.92
     - 1.93

Routing
-------

The first route ended with 67 violations, one at each pin on the notch wall. The router counts
the notch as an obstruction, so a pin that touches the wall shorts to it. The pins now stand back
from the wall by the Metal3 spacing. Two more shorts lay between the VDDA and VSSA straps and the
TopMetal2 keep-out that holds the core grid off the PLL halo. The keep-out is removed once the
grid is built. Each partition input and each gate that a partition output drives got an antenna
cell before global routing (364 and 220 cells), and global routing added 14 diodes of its own.

::

   [WARNING DRT-9950] 67 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: core_clk_out). No wire mends them.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
   * - detailed placement
     - 0.534
     - -0.605 (ideal clocks)
     - 449,461
   * - clock tree, after repair
     - 0.518
     - 0.102
     - 466,007
   * - global route
     - 0.750
     - 0.100
     - 472,965
   * - final, extracted
     - 0.748
     - 0.082
     - 472,971

The halo check of ``scripts/check_floorplan.py`` passes on the routed database: no signal wire
lies in the halo but the PLL's own nets on their Metal2 corridors. Its wire check first counted
those nets as intruders, because their wires run on past the halo's north edge, and it now judges
only the part of a wire within the halo.

Not checked here: the stricter antenna deck, which takes over half an hour on a die of this size.
