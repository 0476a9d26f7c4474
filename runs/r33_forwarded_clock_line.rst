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

Builds
------

Each build is ``make layout-final-rhc_top`` on release 1.3's partition, then sign-off's extraction
(``signoff run signoff/rhc_top.toml --only parasitics``) and ``scripts/forwarded_clocks``, as in
run r32. A change of ``flow/rhc_top/config.mk`` redoes the top from its floorplan.

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - Build
     - Change
     - Result
   * - 1
     - the change above, clock tree targets 1.035 / 0.378 ns for core_clk_out
     - all six leads inside; the trim took the tap to sg13g2_buf_8 and kept the root delay at one
       sg13g2_buf_16 stage, and core_clk_out_west's last repeater and port buffer, changed in its
       first round, went back in the second
   * - 2
     - targets from build 1's measured difference, 0.967 / 0.329 ns
     - the clock tree step dropped the root delay (largest miss 0.033 ns on its own parasitics),
       and the trim's second route of core_clk_out's run lowered its leads by 0.13 / 0.08 ns:
       core_clk_out 1.221 / 0.482, core_clk_out_west 0.935 / 0.349 ns (slow / fast), both out
   * - 3
     - build 1's targets again
     - the same DEF as build 1 (``857d58bba0c93e29``)

::

   lead trim round 1 core_clk_out: sg13g2_buf_8 and sg13g2_buf_4, leads 1.383/0.613 ns (slow/fast)
   lead trim round 1: core_clk_out_repeater_0 from sg13g2_buf_16 to sg13g2_buf_8
   lead trim: 3 cells changed, 4 nets routed again
   lead trim round 2 core_clk_out: sg13g2_buf_8 and sg13g2_buf_4, leads 1.368/0.599 ns (slow/fast)
   lead trim result core_clk_out: leads 1.368/0.599 ns (slow/fast), largest miss 0.019
   lead trim result core_clk_out_west: leads 0.975/0.398 ns (slow/fast), largest miss 0.015
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table:: Leads on sign-off's extraction, ``scripts/forwarded_clocks`` (ns)
   :header-rows: 1
   :widths: 26 12 12 12 19 19

   * - Clock
     - Slow
     - Typical
     - Fast
     - Release 1.3 (r32)
     - Interface
   * - core_clk_out
     - 1.368
     - 0.873
     - 0.599
     - 1.353 / 0.879 / 0.616
     - 1.37 / 0.86 / 0.58
   * - core_clk_out_west
     - 0.975
     - 0.602
     - 0.398
     - 0.969 / 0.599 / 0.397
     - 0.96 / 0.60 / 0.40

::

   PASS func slow core_clk_out: lead 1.368 ns, the mean arrival 2.199 ns at 104 shot_out_* port registers (2.171 to 2.283) less 0.831 ns at the port (table 1.37 +- 0.03)
   PASS func fast core_clk_out: lead 0.599 ns, the mean arrival 0.978 ns at 104 shot_out_* port registers (0.969 to 1.004) less 0.379 ns at the port (table 0.58 +- 0.03)
   forwarded clocks (extracted parasitics): 6 passed, 0 failed

The fast lead is 0.011 ns inside, not centred. The estimate was too high for the wire. Before the
trim (tap sg13g2_buf_16, port buffer sg13g2_buf_4, the sizes of the estimate) the line took
0.506 / 0.243 ns against the estimated 0.598 / 0.312, its wire 0.080 / 0.059 ns against 0.130 /
0.101, and the port buffer 0.222 / 0.102 ns against 0.259 / 0.126. The one net has 919 ohm and
0.161 pF (nominal), against 1,350 ohm and 0.176 pF for the two nets that it replaced, because it
has fewer jogs and vias. It shrank 2.08 times against the 1.92 estimated. After the trim the line
is 0.580 / 0.270 ns (2.15 times), of which 0.098 / 0.075 ns is wire.

The rebuilt tree also helped. From the mux output to the shot_out_* registers it reads 1.948 /
0.869 ns (2.24 times, against 2.21 in release 1.3). Release 1.3's line on this tree would have
given 1.310 / 0.585 ns, and a root delay or cell size could bring that to about 1.345 / 0.599,
inside by 0.005 at the slow corner. Of the improvement, the tree gave about 0.014 ns at the fast
corner and the line about 0.009 ns, each measured along the direction in which a cell size moves
the two leads.

Placement parasitics put the line at lead 1.050 / 0.381 ns in build 1, and sign-off's extraction
of the same sizes at 1.453 / 0.632, so the difference is 0.403 / 0.251 ns, not the estimated
0.335 / 0.202. Build 2 showed that targets from it make the clock tree step drop the root delay,
because at that step the line without a repeater has little range of its own. The flow keeps the
estimate.

core_clk_out now reaches its pin at 0.831 ns at the slow corner, so 5% of it (0.042 ns) stays
under the interface's 0.06 ns for the line's variation.

Other figures
-------------

Build 1's layout (the same DEF as build 3):

- ``signoff run signoff/rhc_top.toml --only slack,electrical``: slack 45 of 45 and electrical
  19 of 19 passed. func setup +0.340 / +1.366 / +1.832 ns and hold +0.234 / +0.129 / +0.066 ns
  (slow / typical / fast); shift setup +4.029 ns and hold +0.093 ns (fast) at worst. Release 1.3
  read setup +0.182 and hold +0.069 ns at the top.
- ``scripts/insertion_delay``: 2.439 ns (release 1.3: 2.454).
- ``scripts/flat_timing``: 26 of 26; func setup +0.303 / +1.878 ns and hold +0.234 / +0.066 ns
  (slow / fast).
- ``scripts/sram_leads`` 40 of 40, ``scripts/pll_checks`` 3 of 3, ``scripts/channel_check`` 3 of 3.
- The router ended with no violation, also after the trim.

What failed or went unchecked
-----------------------------

- Build 2 failed on four leads, as above. Its typical leads were not measured.
- The line's delay follows the detailed route of one 1.45 mm net. The trim routes it again when
  it changes the tap or the port buffer, and build 2 showed that such a route can move the leads
  by more than the tolerance. The trim's last extraction reports it, and no rebuild is accepted
  without the forwarded-clock check.
- The fast lead keeps 0.011 ns. A line with a larger share of wire would need a longer or more
  resistive run than the direct path, which was not tried.
- The insertion delay and flat timing read the partition with the flow's extraction, because
  this build folder holds no sign-off extraction of the partition, so they are not comparable
  with run r32's figures to the last 0.01 ns.
- The full sign-off of the top (drc, lvs, antennas, routing, IR drop, power and the rest) was not
  run on the new layout.
