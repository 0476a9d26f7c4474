Global routing overflow at the shot input region
================================================

Run r34 traces the overflow that the top's global routing left in run r32 and removes its cause.
It is four top builds in the working build of release 1.3, on release 1.3's partition views, at
4 threads. Each build ran the top from the floorplan. Figures are from the flow's logs and
reports (``5_1_grt.log``, ``congestion.rpt``), and the pictures come from
``scripts/congestion_map.py``, which draws the router's congestion report over the DEF of the
clock tree step:

::

   scripts/congestion_map.py REPORTS/congestion.rpt 4_cts.def --lef build/rhc_stripe/final/rhc_stripe.lef \
     --lef views/rhc_pll.lef --window 0 1300 800 1686 --title "..." -o PICTURE.png

Where the overflow was
----------------------

Run r32's global routing ended as follows (``5_1_grt.log``):

::

   [INFO GRT-9038] Overflow: 276 tracks on 232 gcell edges, 8 edges short of tracks.
   [INFO GRT-0273] Disabled NDR (to reduce congestion) for net: _00518_
   [INFO GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_0_ref_clk
   [INFO GRT-9011] Tightest area (115.2, 1411.2) (144.0, 1440.0) um: 100% of what detailed routing can fill

Of the 252 tracks in the final congestion report, 149 lie in the shot buffer's band west of
x = 400 um, and 63 of those on the horizontal edges of the single gcell column x = 237.6 to
244.8 um, over the whole height of the band. That column is the east edge of the shot input region
(x = 0 to 240 um, y = 1,469 to 1,542 um). Most of the rest lies along the band further east (86),
and 6 tracks are in the PLL halo's Metal2 corridors.

``doc/images/rhc_top_congestion_r32.png`` shows the band. The cells packed against the region's
east edge, at x = 240 to 280 um, were not the region's own. In a 20 um wide strip on each side of
the edge there were 199 cells inside and 333 outside, these at 68% of the rows' area:

- 62 of the 65 shot input port buffers, each between its pin at x = 0 and its register inside the
  region, so every port net crossed the edge twice;
- 126 tie cells of macros 0 and 2's A_BM, A_BIST_BM and A_BIST_DIN pins under the region, and 44
  drivers and hold buffers of their A_DIN pins there;
- 21 clock buffers, among them the input registers' leaf buffers (the 458 mW/mm2 tiles of run
  r29);
- the skid entries that the 64 port data registers write.

Of 340 nets that crossed x = 240 um in the band, 131 were port nets and 17 clock nets.

Cause
-----

The shot input region is a fence. It spans the band between the two capture strips, which are
fences too, so west of x = 240 um nothing but the region's members can be placed in the band. Its
members are fixed at the floorplan, before placement adds the port buffers, and the cells that
serve macros 0 and 2's pins under the region are never members. Placement and legalization put
them all at the nearest legal sites, which are against the region's east edge.

The overflow in the PLL halo has a cause of its own. Global routing cuts 65% of Metal2 after the
blockages have taken their tracks, and over the halo the corridors are the only Metal2 tracks.
Where two pins' corridors share a gcell, that leaves one track for two nets, and the reference
clock's leaf net into the PLL carries the tree's wide rule, which no corridor can hold.

Fix
---

- After global placement, each buffer or inverter whose loads all lie in the region joins it, at
  the centre of the pins that it connects (``flow/rhc_top/input_region.tcl``). In build 4 these
  are 70 buffers, the 65 port buffers among them.
- The region keeps ``INPUT_REGION_GAP`` (11.34 um) free beside each capture strip, for the cells at
  macros 0 and 2's pins (``flow/rhc_top/floorplan.tcl``). The region is now 240 x 50.4 um and
  holds 5,700 um2 of cells.
- Metal2 is cut by region around the PLL halo instead of as a whole layer, and the nets into the
  PLL lose the tree's wide rule before global routing, as the router did itself in run r32
  (``flow/rhc_top/global_route.tcl``).
- Global routing is kept to the tracks, by an option of the router's own (listed in ``tools/``).

The leaf clock buffers stay outside the region. Build 3 took them in after the clock tree: the
input registers' clock arrived 0.065 ns later at the fast corner, and the trim on the routed
layout left core_clk_out_west at 1.026/0.464 ns (slow/fast) against 0.96/0.40, 0.066 ns off.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - Build
     - Change
     - Result
   * - 1
     - buffers that serve only the region join it, after global placement and after the clock
       tree
     - 62 tracks, 12 at the region; 8 edges short of tracks (PLL corridors)
   * - 2
     - rows beside the capture strips kept free; PLL corridors 2.4 um wide instead of 1.48
     - 67 tracks, none at the region; the wider corridors changed nothing and were taken back
   * - 3
     - Metal2 cut 50% instead of 65% at the top; nets into the PLL without the wide rule
     - no edge short of tracks, but 440 tracks over the adjusted capacity, because the router
       ended its rounds at the sixth; finished with 0 violations; core_clk_out_west 0.066 ns off
   * - 4
     - leaf buffers out of the region again; Metal2 cut 65% around the halo; kept to the tracks
     - 93 tracks, none at the region, no edge short of tracks; detailed routing 0 violations;
       the finishing step failed in the lead trim

Figures
-------

Global routing, tracks over the adjusted capacity in the final congestion report, and the last
report of the step after repair:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layer or place
     - r32
     - build 1
     - build 2
     - build 3
     - build 4
   * - Metal2
     - 24
     - 17
     - 24
     - 127
     - 43
   * - Metal3
     - 176
     - 44
     - 40
     - 195
     - 28
   * - Metal4
     - 5
     - 1
     - 1
     - 76
     - 9
   * - Metal5
     - 21
     - 0
     - 2
     - 42
     - 6
   * - TopMetal1
     - 26
     - 0
     - 0
     - 0
     - 7
   * - total
     - 252
     - 62
     - 67
     - 440
     - 93
   * - in the band west of x = 400 um
     - 149
     - 12
     - 0
     - 0
     - 0
   * - edges short of tracks
     - 8
     - 8
     - 3
     - 0
     - 0
   * - after repair
     - 220
     - 33
     - 65
     - 354
     - 92

Timing in the flow's reports, worst setup slack with the flow's estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - r32
     - build 3
     - build 4
   * - clock tree (``4_cts_final.rpt``)
     - -0.82 ns
     - -1.17 ns
     - -1.17 ns
   * - global route (``5_global_route.rpt``)
     - +0.41 ns
     - +0.34 ns
     - +0.32 ns
   * - finish (``6_finish.rpt``)
     - +0.23 ns
     - +0.35 ns
     - not reached

The worst path at the clock tree and at global routing starts at the core reset synchronizer
(``u_pll_ctrl.u_core_reset_sync.second_stage``) in every build, and its endpoint moves with the
placement. The clock tree's figure comes before the route step's repair, as in run r32.

``doc/images/rhc_top_congestion_r34.png`` shows build 4's band: the port buffers (magenta) lie in
the region beside their pins, and no gcell of the band west of x = 400 um overflows.

What is left
------------

Build 4's 93 tracks lie in the spine at y = 1,120 to 1,180 um (33 tracks, vertical, over
the dose scaling's cells and under the TopMetal1 straps at x = 1,793 and 1,831 um, where the straps'
via stacks close Metal2 and Metal4), in the 48 um channel between the PLL halo's east side and
partition 3 (16 tracks), and along the band east of x = 400 um (39 tracks, Metal3). No gcell edge
is short of tracks. The router ends its rounds once none is, whatever remains over the adjusted
capacity, so that figure varied from 62 to 440 between builds with similar placements.

Builds 5 to 7
-------------

Three more builds took up the open items from build 4. Build 5 stopped in the new placement hook
within seconds (a library cell query returned one cell for each corner) and is not counted below.

Causes found on build 4:

- The lead trim had no room because the region's edges cut rows in half. The region now starts and
  ends on row boundaries (``flow/rhc_top/floorplan.tcl``), 240 x 45.36 um from y = 1,481.76 to
  1,527.12 um, with three whole free rows beside each strip.
- shot_out_ready's port buffer was inserted by the flow's port buffering and then removed by the
  repair inside timing-driven global placement, which treats it as any other buffer on a late path.
  After global placement each signal port without a buffer gets one back at its pin, marked
  dont-touch (``flow/rhc_top/global_place.tcl``).
- clkbuf_leaf_27 drove 9 pins because the SRAM clock move put the clock pins of macros 0 and 2 on
  the leaf of their capture gates, which the tree builder had filled with 7. Before global routing
  the macro pins of a leaf over the limit of 8 move to a copy of the leaf buffer, driven from the
  same net and placed beside it (``flow/rhc_top/global_route.tcl``).
- The PLL halo's east edge (x = 1,918.92 um) lies halfway across the gcell column x = 1,915.2 to
  1,922.4 um, whose tracks it closes on every layer, while cells in the column's other half still
  need them. The west edge takes only 1.5 um of its column. The halo's placement blockage now
  reaches the next gcell boundary on both sides.
- TopMetal1 had a 15% reserve for detailed routing, although it carries no cell pins. Without it
  the spine's vertical overflow fell from 43 to 26 tracks in a global route of build 4's clock tree
  database.
- In the spine, global placement put cells at 0.75 of the area under the TopMetal1 straps against
  0.62 overall, and the overflow there lies in the straps' gcell columns and beside them. In the
  band the overflow sits at the strap columns x = 770 and 1,077 um, where the band's horizontal
  traffic peaks (315 nets cross x = 1,076 um), without any such pile.

Build 6 also held the area under each TopMetal1 strap to the placement density of 60%. That raised
the placer's uniform density from 0.63 to 0.66 and the band's Metal3 overflow to 171 tracks (257
in all), so build 7 dropped it. Build 6's lead trim failed again on output5728, now sized to
sg13g2_buf_16, because the trim frees fillers only within 12 um of the buffer and the gap rows
around it were full. Build 7 holds the rows within 48 um of core_clk_out_west's pin to half density
(``flow/rhc_top/lead_room.tcl``). Its trim sized no port buffer, so whether that room suffices is
untested.

Build 7 figures, global routing (``5_1_grt.log``):

::

   [INFO GRT-9010] 76 gcell edges exceed the adjusted capacity by 82 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1728.0, 907.2) (1756.8, 936.0) um: 103% of what detailed routing can fill

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Layer or place
     - build 4
     - build 6
     - build 7
   * - Metal2
     - 43
     - 33
     - 31
   * - Metal3
     - 28
     - 171
     - 28
   * - Metal4
     - 9
     - 6
     - 5
   * - Metal5
     - 6
     - 47
     - 18
   * - TopMetal1
     - 7
     - 0
     - 0
   * - total
     - 93
     - 257
     - 82
   * - spine at y = 1,000 to 1,300 um
     - 36
     - 24
     - 27
   * - beside the PLL halo
     - 16
     - 0
     - 0
   * - shot buffer band
     - 39
     - 218
     - 49

Build 7 finished. Detailed routing ended with 0 violations, as did the trim's reroute. Sign-off
(``signoff run signoff/rhc_top.toml --only slack,electrical -j 4``) passed both checks, electrical
19 of 19 with no fanout over 8 and every port buffered, slack 45 of 45:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off
     - r32
     - build 7
   * - setup, func, slow
     - +0.182 ns
     - +0.049 ns
   * - hold, worst
     - +0.069 ns
     - +0.030 ns (shift, fast)

The worst setup path now runs from shot_out_ready through its restored port buffer to
``u_out_queue.g_entry[6].u_gate.u_cell/GATE``. The forwarded clock check
(``scripts/forwarded_clocks``) fails core_clk_out_west at every corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lead of core_clk_out_west
     - target
     - r32
     - build 7
     - check
   * - slow
     - 0.96
     - 0.969
     - 0.731
     - fail
   * - typical
     - 0.60
     - 0.599
     - 0.409
     - fail
   * - fast
     - 0.40
     - 0.397
     - 0.231
     - fail

The trim's first round predicted 0.911/0.374 ns (slow/fast) after it downsized the root delay and
upsized core_clk_out_west_repeater_3. Its second round measured 0.515/0.113 ns and changed only
core_clk_out's cells, so the miss of 0.44 ns was left in place. core_clk_out passes at typical and
fast and fails at slow (1.334 against 1.37).

What failed or went unchecked
-----------------------------

- Zero overflow at global routing was not reached. The router ends its rounds once no gcell edge
  lacks raw tracks, whatever remains over the adjusted capacity, and no setting of
  ``-congestion_iterations`` or ``-early_end`` changed that in a global route of build 4's clock
  tree database. The remaining 82 tracks lie in the band's strap columns (49) and the spine (33).
- core_clk_out_west's lead is 0.24 ns short of its target at slow and 0.17 ns at fast on build 7.
  The trim's second round and the port registers' arrivals on the new region were not traced.
- Setup slack fell from +0.182 to +0.049 ns on the shot_out_ready path. The restored port buffer is
  the flow's smallest, as the port buffering gives, and is held from resizing.
- The room for the lead trim's resize of output5728 is untested, since build 7's trim did not
  resize it.
- The rest of sign-off and the other own checks did not run on build 7.
- The router's own option that keeps global routing to the tracks stood in the top's settings;
  it now comes from ``tools/`` (release 1.4, same DEFs).
