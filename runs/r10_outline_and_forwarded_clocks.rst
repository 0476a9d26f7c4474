Partition outline at 52% and forwarded clock lines
===================================================

Run r10 took both levels to GDS with the outline sized for routed utilization and with the
forwarded clocks tapped at the scan mux, and judged each change on the flow's own reports before
any sign-off. Every layout here ran from the committed scripts with four threads.

Partition outline
-----------------

Before, the band was sized for 52% at placement and the routed partition read 54.2%. The outline
script now multiplies the synthesized cell area (scan flops at their scan size) by the growth that
the layout adds. The first try took 1.11 from run r09 (routed 340,543 over synthesized about
307,000 um2), which rounded up to 169 rows and read 51.3% after routing. With 1.10 the band has
one row less.

.. list-table::
   :header-rows: 1

   * - Growth
     - Rows
     - Die (um)
     - Placed
     - Routed
   * - 1.06, at placement (r09)
     - 164
     - 1,620.48 x 627.48
     - 52.2%
     - 54.2%
   * - 1.11
     - 169
     - 1,620.48 x 646.38
     - 49.6%
     - 51.3%
   * - 1.10
     - 168
     - 1,620.48 x 642.60
     - 49.9%
     - 51.6%

The partition at 1.10 then passed its whole sign-off (``SIGNOFF PASS rhc_stripe: 29 passed``,
recorded), with setup slack 0.675 ns and hold 0.102 ns.

Forwarded clock lines
---------------------

core_clk_out and the new core_clk_out_west were cut from the tree and driven from the scan mux
output by lines of repeaters. The lead is the mean arrival at the interface's port registers less
the arrival at the pin, at the slow corner. The flow reads it with estimated wires after the tree.

.. list-table::
   :header-rows: 1

   * - Line
     - Port registers' mean
     - core_clk_out lead
     - core_clk_out_west lead
   * - buf_16 every 300 um, both straight on the mux
     - 2.221 / 2.296 ns
     - 1.053 ns
     - 0.370 ns
   * - buf_4 tap, buf_16 every 700 um
     - 2.022 / 2.062 ns
     - 0.924 ns
     - 0.360 ns
   * - buf_16 tap, buf_16 every 500 um
     - 2.074 / 2.156 ns
     - 1.050 ns
     - 0.493 ns
   * - buf_16 tap, buf_16 every 900 um
     - 2.074 / 2.156 ns
     - 1.074 ns
     - 0.543 ns

In the first try the mux drove two buf_16 inputs and their wires straight away, its output slew
rose to 0.338 ns, and the whole tree came 0.45 ns later. A tap buffer beside the mux keeps that load
off the root. The west line is about 3.1 mm long, and each stage cost about 0.22 ns at the slow
corner at 640 um spacing, so fewer, longer stages gave the larger lead. We kept the buf_16 tap and
900 um spacing.

Extraction read both leads longer than the estimate. On sign-off's parasitics the forwarded-clock
check gave 1.238 and 0.955 ns at the slow corner, 0.767 and 0.576 ns at the typical one and 0.509
and 0.367 ns at the fast one. The same check on the layout of run r09, where core_clk_out hung on
a leaf of the tree, failed with leads of 0.000 to 0.006 ns and found no core_clk_out_west.

What followed
-------------

- The view sessions now extract each corner's parasitics, so the partition's slow view carries
  slow parasitics. The top, rebuilt on those views, read port-register means about 0.1 ns later.
- A review of the new clocking found CR-1 to CR-8 (see the review table), and the layout's lead
  tolerance became 0.03 ns.
- The review of logic that never acts found duplicated lane registers in the shot unit, removed
  in run r11. So the leads and outlines of this run were measured again there.
