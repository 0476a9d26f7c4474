core_clk_out's line without a repeater
======================================

Run r33 is the fourth attempt at core_clk_out's fast lead, which release 1.3 left at 0.616 ns
against the interface's 0.58 +- 0.03 ns. Runs r28, r29 and r32 sized the same line of a tap, one
repeater and the port buffer, and every size moved the slow and the fast lead together. This run
changes what the line is made of.

Cause
-----

We measured release 1.3's top (DEF ``a99bcff50e58d859``) on sign-off's extraction, one corner
loaded at a time. The clock is common up to the scan mux output. From there the tree reaches the
shot_out_* registers and the line reaches the port:

.. list-table:: Release 1.3, from the mux output (ns)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Path
     - Slow
     - Fast
     - Slow / fast
   * - mux output (common)
     - 0.270
     - 0.117
     - 2.31
   * - tree to the port registers (mean)
     - 1.991
     - 0.900
     - 2.21
   * - line to the port
     - 0.638
     - 0.284
     - 2.25
   * - of which cells (tap, repeater, port buffer)
     - 0.560
     - 0.222
     - 2.52
   * - of which wires (786 and 729 um, Metal4 and Metal5)
     - 0.079
     - 0.063
     - 1.25
   * - lead
     - 1.353
     - 0.616
     - 2.20

Sign-off's extraction scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one
and keeps the resistance, so wire delay shrinks about 1.3 times from slow to fast, while the
buffers shrink 2.4 to 2.6 times. The lead is the tree less the line, and the interface asks it to
shrink 2.36 times. With the tree fixed, the line must take 0.621 ns slow and 0.320 ns fast, which
is a ratio of 1.94, where the slow lead must rise by 0.017 ns and the fast lead fall by 0.036. A
line of buffers cannot get there. A root delay stage or a different cell size moves the slow lead
about 2.5 times as far as the fast one, in the same direction. For the same reason, shorter repeater spacing or a run on TopMetal1 would push the
line toward 2.5 and the fast lead further out. A tap lower in the tree cannot give a lead of 1.37 ns.
The line needs a larger share of wire, about 0.20 ns of 0.62 at the slow corner.

Change
------

- core_clk_out's line has no repeater between its tap and the port buffer. The tap drives the
  1.5 mm run to the port buffer alone (``FORWARDED_CLOCK_SPACING`` is now given per clock, and
  a line shorter than its spacing gets no repeater).
- The trim on the routed layout then sizes the tap, which loads the mux, so each line's choice is
  put in place before the next line is judged.
- The clock tree step's targets for core_clk_out are the interface's leads less the new line's
  difference between placement parasitics and sign-off's extraction (estimated below).
- core_clk_out_west is unchanged.

Estimate before the run
-----------------------

The merged run has the two nets' resistance (708 and 642 ohm, vias included) and capacitance
(0.125 and 0.095 pF at the slow corner). Its wire delay, scaled from the two measured nets, is
0.13 ns slow and 0.10 ns fast. Its end slew of about 0.27 and 0.20 ns (twice the wire delay) adds
0.067 and 0.046 ns to the sg13g2_buf_4 port buffer, read from its Liberty tables, and the tap's
larger load adds 0.008 and 0.003 ns. The removed repeater took 0.174 and 0.067 ns.

.. list-table:: Estimate, sign-off's extraction (ns)
   :header-rows: 1
   :widths: 40 15 15

   * - core_clk_out
     - Slow
     - Fast
   * - line, mux output to port
     - 0.598
     - 0.312
   * - lead (tree unchanged)
     - 1.393
     - 0.588
   * - interface
     - 1.37 +- 0.03
     - 0.58 +- 0.03

The wire delay is the least certain part. At 0.8 times the estimate the leads would read
1.438 / 0.614 ns, and a smaller tap or root delay size from the trim brings them back to about
1.37 / 0.587. At 1.2 times they would read 1.355 / 0.562, both inside.

Placement parasitics take 2.07 ohm/um for every signal wire, against about 0.5 on Metal4, so at the
clock tree step the same line reads lead 1.058 / 0.386 ns (tap sg13g2_buf_16, port buffer
sg13g2_buf_4, release 1.3's tree). The step's targets for core_clk_out are therefore
1.37 - 0.335 = 1.035 ns and 0.58 - 0.202 = 0.378 ns.
