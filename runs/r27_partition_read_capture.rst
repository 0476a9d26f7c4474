Read capture of the partition's banks
=====================================

Run r27 puts the SRAM lead structure into the partition and tries the capture placement there.
After the tree, each bank's A_CLK moves onto the net that clocks its capture gate
(``flow/macro_clocks.tcl``), so the macro sees the clock ahead of its capture flops by the gate and
the gated branch. The capture placement (``flow/capture_placement.tcl``) moves each capture flop to
its own A_DOUT pin before legalization and takes off the buffers that placement repair put on the
read nets.

Builds
------

Each row is a full partition build from the same netlist; only the named setting changed. Figures
are the flow's extraction at the slow corner (est.).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Build
     - Read capture and settings
     - Worst slack
     - Worst path
   * - 1
     - strip along the pin edge, A_CLK left where the tree put it (run r26)
     - +0.38
     - stencil lanes
   * - 2
     - A_CLK on the gate's net, flops at their pins in one row
     - +0.117
     - stencil lanes, token_capture[8] to horizontal_q[15], 26 cells
   * - 3
     - as 2, setup repair margin 0.15 ns
     - -0.029
     - stencil lanes, capture_data[34] to vertical_q[15]
   * - 4
     - as 2, margin 0, with settings passed in the environment that turned out to be read only by
       the router's own flow, not by this one (the logs show no change)
     - +0.12
     - stencil lanes
   * - 5
     - flops at their pins, even bits in the first row and odd bits in the second
     - -0.195
     - stencil lanes, token_capture[8] to horizontal_q[15]: a22oi_1 0.644 ns and nand4_1 0.962 ns
       on 0.050 and 0.041 pF
   * - 6
     - as 5, higher effort asked the same way as in 4
     - -0.195
     - identical to 5, so the setting had no effect
   * - 7
     - strip along the pin edge, A_CLK on the gate's net
     - +0.303
     - stencil lanes, capture_data[32] to vertical_q[15], 21 cells

With the flops held at their pins the worst path ran from a capture flop or a stencil token into
the stencil lanes and lost 0.3 to 0.5 ns against the strip, through long wires from the pin edge to
the lanes' logic. At global route the flow's repair reached +0.017 ns in build 5 and routing took
0.2 ns more. A repair margin did not help (build 3). The banks' read needs no pin placement: with
the lead it keeps +0.52 ns in build 7 (A_CLK 0.715 ns, capture 1.132 ns). The partition therefore
keeps the strip, and the pin placement serves the top's shot buffer alone, where run r22 found
0.34 to 0.41 ns of buffers on a read.

.. list-table:: Build 7 by class (est.)
   :header-rows: 1
   :widths: 50 15 35

   * - Class
     - Slack (ns)
     - Clock at start / end (ns)
   * - bank SRAM read
     - +0.522
     - 0.715 / 1.132
   * - SRAM address and enable
     - +0.738
     - 1.229 / 0.658
   * - SRAM write data and mask
     - +0.879
     - 1.302 / 0.658
   * - stencil lanes
     - +0.303
     - 1.301 / 1.181
   * - partial sum, row products
     - +0.508
     -
   * - forwarding into the cell values
     - +0.628
     -
   * - scan enable, layout constraints (40% outside)
     - +0.748
     -

The address and enable paths pay the lead and more: their launching registers sit behind gates of
their own (1.229 ns) while the macro is clocked at its capture gate's input (0.658 ns). They keep
+0.738 ns.

What failed or went unchecked
-----------------------------

- Builds 4 and 6 tested nothing: the settings were never read. They are kept here because they
  were run, and no file of the repository holds them.
- Sign-off did not run on these builds.
