Forwarded clocks and the top's read capture
===========================================

Run r28 builds the top of the 162.5 MHz grade with the root delay behind the forwarded clocks'
taps, the shot buffer's capture flops at their A_DOUT pins and each macro clocked from its capture
gate's net. It is a series of top builds on the partition of run r27's build 7, until every lead
landed inside the interface's tolerance with room to spare. Leads are from the forwarded clocks
check on the flow's extraction, which read release 1.2's leads within 0.005 ns of sign-off's.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - Build
     - Change
     - Result
   * - 5
     - first root delay: two buffers of one of four sizes, chosen with the lines
     - the sizing reported a largest miss of 0.007 ns and the top then read 0.07 ns off: the lines
       had been timed with the chain's last trial in place, which loads the mux differently
   * - 6
     - lines timed again for the mux's two loads (tree or chain)
     - leads at the clock tree within 0.012 ns of their targets
   * - 8, 9
     - the chain takes 0 to 4 stages of three sizes (review case GR-1); lines timed again for
       every length and size of the chain
     - build 8 still 0.046 ns off through the chain's size; build 9 consistent (0.017 ns)
   * - 10
     - the PLL's supply pins drawn 20 um wide (run r31), so a new floorplan
     - all six leads inside the tolerance, but core_clk_out slow 1.344 ns and core_clk_out_west
       slow 0.984 ns kept only 0.004 and 0.006 ns
   * - 11
     - targets set from build 10's differences between the clock tree step and extraction
     - core_clk_out_west slow 0.988 ns, 0.002 ns inside
   * - 12
     - targets from build 11, repeaters also in sg13g2_buf_4
     - core_clk_out_west slow 0.923 ns, 0.007 ns outside
   * - 13
     - the lines' last repeater and port buffer sized again on the routed layout with its own
       extraction (``flow/rhc_top/lead_trim.tcl``), and only their nets routed again
     - all six leads within 0.011 ns of the interface

The difference between the clock tree step's estimate and the extraction stayed within 0.007 ns
for core_clk_out from build to build (0.173 to 0.184 ns slow), but moved over 0.033 ns for
core_clk_out_west (0.472 to 0.505 ns slow), whose line is 3.1 mm long, while the extracted pin
arrival for the same line sizes stayed within 0.004 ns. Sizing at the clock tree step cannot land
inside 0.02 ns every time, as review case GR-2 foretold, so the last step is on the routed layout.

::

   lead trim core_clk_out: sg13g2_buf_16 and sg13g2_buf_8, leads 1.378/0.586 ns, largest miss 0.008
     (was sg13g2_buf_16 and sg13g2_buf_16, leads 1.378/0.584, miss 0.008)
   lead trim core_clk_out_west: sg13g2_buf_16 and sg13g2_buf_4, leads 0.961/0.389 ns, largest miss 0.011
     (was sg13g2_buf_8 and sg13g2_buf_4, leads 0.923/0.380, miss 0.037)
   lead trim: 2 cells changed, 4 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Leads of build 13, flow's extraction (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Slow
     - Typical
     - Fast
     - Interface
   * - core_clk_out
     - 1.372
     - 0.871
     - 0.583
     - 1.37 / 0.86 / 0.58 +- 0.03
   * - core_clk_out_west
     - 0.962
     - 0.599
     - 0.391
     - 0.96 / 0.60 / 0.40 +- 0.03

The root delay took one stage of sg13g2_buf_4 in build 13. core_clk_out_west reaches its pin at
1.196 ns at the slow corner, so 5% of it is 0.060 ns, the interface's figure for the line's
variation (review case GR-8).

Read capture
------------

In every build the capture placement took 256 buffers off the shot buffer's read nets and moved
the 256 capture flops to their pins, and ``flow/macro_clocks.tcl`` moved the four macros' A_CLK
beside their capture gates. The top's worst slack was +0.24 ns on the flow's extraction in build 13
(+0.13 ns in run r26).

What failed or went unchecked
-----------------------------

- Builds 5 and 8 printed leads that the layout did not have; the sizing now times the lines in
  each state of the chain.
- Global routing of the top ends with overflow, as in run r11 (111): in build 13 it ran 30 extra
  iterations and the last incremental pass left 109, on horizontal edges at x = 237 to 245 um,
  y = 1,447 to 1,520 um, the east edge of the shot input region beside the west pins. Detailed
  routing ended with no violation. The region's width was not changed.
- The trim relies on the flow's extraction, not sign-off's; run r29 measures the leads on
  sign-off's.
