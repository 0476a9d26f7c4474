Partition with scan, from placement to GDS
==========================================

Run r03 took the partition from the synthesized netlist to its final GDS, DEF, abstract and
timing views with scan on by default. The flops become scan flops after the floorplan, and two
chains of 1,450 flops are stitched by location after the first global placement.

Cause and fix
-------------

The functional constraints hold scan_en low by case analysis, so a layout timed with them never
sees a path from one scan flop to the next, and nothing repairs its hold. The layout now reads
``constraints/rhc_stripe.flow.sdc``, which is the functional set with scan_en and test_mode left
free and given the reset's input budget. Sign-off still fixes both by case analysis in each mode.
The worst hold path at the fast corner in both modes is a shift path,
``u_stencil.chain[0][62]`` to the scan input of ``u_stencil.g_line[1].north_q[25]``, which repair
held at 0.103 ns against its 0.1 ns margin. The scan enable reaches the 2,900 flops and the eight
line-buffer clock gates over a buffer tree that repair built to the fanout limit of 8.

The partition's abstract carries no antenna values, so the top's router could join any length of
wire to an input pin. Before global routing every one of the 91 inputs now gets an
sg13g2_antennanp beside the first cell that it drives (``flow/input_diodes.tcl``, run from the
partition's global-route hook). The router's own antenna repair then added 38 jumpers, and both
antenna checks read zero. A stricter copy of the kit's antenna deck, which does not count a driver
that only a higher metal joins, found no marker in the GDS either.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Overflow or DRC
     - Cells and macros (um2)
   * - placement, no scan (r02)
     - +0.811
     - -0.174 (ideal clock)
     - 30 overflowing tracks
     -
   * - placement with scan
     - +0.809
     - -0.239 (ideal clock)
     - 4 overflowing tracks, tightest 101%
     - 700,399
   * - clock tree and repair
     - +1.166
     - +0.100
     -
     - 709,955
   * - global route and repair
     - +1.175
     - +0.101
     - 15 overflowing tracks
     - 713,265
   * - detailed route, fill
     - +1.14 (extracted)
     - +0.11
     - 0 router violations
     - 713,265

The scan flops made the band 627.48 um tall, against 574.56 um without scan. Standard cells take
52.2% of the core less the macros after placement and 54.2% at the end. The clock tree
(8,170 um2), upsizing in repair (3,540 um2), hold buffers (1,002 um2) and the input diodes
(495 um2) make up the difference.

Not checked here: flat timing with the top, and the scan shift simulation, which needs the routed
top.
