First layout of the 162.5 MHz grade
===================================

Run r26 is the first build of both levels from the grade's own sources and constraints: PLL 13/2
in the header, the core period stated once per level, scan_en at 10% outside in the top's layout
constraints, and release 1.2's flow otherwise. It checks that the constraints reach synthesis, the
layout and the own checks through the files that they source, and it measures the difference
between placement parasitics and extraction that the forwarded clocks' sizing needs.

The netlist ties the PLL's dividers to the header's values (``build/rhc_top/synth/rhc_top.v``)::

   .FB_DIV({ _09251_, _09251_, _09252_, _09252_, _09251_, _09252_ }),   001101 = 13
   .OUT_DIV({ _09252_, _09251_ })                                       10 = 2

where ``_09251_`` is the tie-low net (it drives the macros' BIST inputs) and ``_09252_`` the
tie-high net (A_DLY and the shot buffer's write masks).

Results
-------

Both levels routed with no violation. Figures are the flow's extraction at the slow corner (est.).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Run r22 (trial, build B)
   * - worst slack, routed
     - +0.38
     - +0.13
     - +0.380 / +0.094
   * - worst class
     - stencil lanes
     - scan enable, layout constraints
     -
   * - word store into the output register
     -
     - +0.560
     - +0.094
   * - shot buffer SRAM read
     -
     - +0.341
     - +0.374
   * - scan enable (10% outside)
     -
     - +0.130
     - +0.150 (40%)

Forwarded clocks
----------------

The forwarded clocks check on this layout (flow's extraction), against the interface's leads:

::

   FAIL func slow core_clk_out: lead 1.268 ns ... (table 1.37 +- 0.03)
   PASS func slow core_clk_out_west: lead 0.969 ns ... (table 0.96 +- 0.03)
   FAIL func typical core_clk_out: lead 0.797 ns ... (table 0.86 +- 0.03)
   PASS func typical core_clk_out_west: lead 0.605 ns ... (table 0.60 +- 0.03)
   FAIL func fast core_clk_out: lead 0.519 ns ... (table 0.58 +- 0.03)
   PASS func fast core_clk_out_west: lead 0.391 ns ... (table 0.40 +- 0.03)

The line of core_clk_out had run out of range: its fastest choice gave 1.074 ns at the clock tree
against a target of 1.19, as in run r22's build B, because the grade's partition has a shorter
tree (1.29 ns inside, against 1.55 in release 1.2) and the top's registers come earlier. The
differences between the clock tree step's estimate and the extraction were 0.194 and 0.109 ns for
core_clk_out (slow, fast) and 0.465 and 0.313 ns for core_clk_out_west. They became the first
targets of the root delay's sizing (run r28).

SRAM leads
----------

``scripts/sram_leads`` was written for this grade and first run on this layout, which has neither
the lead structure nor the capture placement at the top. It failed as it must: at the top every
A_DOUT net still had a buffer from placement repair, which the check reports as a read into a cell
that is no flop (522 failures), while the partition's banks, whose A_CLK had already been moved in
a later partition build, passed with leads of 0.47 to 0.52 ns (slow) and 0.20 to 0.22 ns (fast).

What failed or went unchecked
-----------------------------

- Sign-off did not run on this build. All figures are the flow's and estimates.
