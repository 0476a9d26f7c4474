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
- Global routing is kept to the tracks (``-keep_to_tracks`` in ``GLOBAL_ROUTE_ARGS``).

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

What failed or went unchecked
-----------------------------

- Build 4's finishing step failed. The lead trim's second round sized core_clk_out_west's port
  buffer (output5728) from sg13g2_buf_4 to sg13g2_buf_8 and found no room for it
  (``DPL-0036``). The buffer now sits at its pin, at x = 0 in the rows between the capture strip
  and the region, and the region's edges cut rows 388 and 391 in half, so the gap holds two whole
  rows, not three. The region's edges should be put on row boundaries. Round 2 had reached
  1.373/0.591 and 0.948/0.411 ns (slow/fast) for core_clk_out and core_clk_out_west.
- Zero overflow at global routing was not reached. Detailed routing starts with 92 tracks over the
  adjusted capacity and none over the raw tracks.
- Sign-off's slack and electrical checks did not run on build 4, which has no final layout. On
  build 3's final layout (``signoff run signoff/rhc_top.toml --only slack,electrical -j 4``) slack
  passed, 45 of 45 items, with +0.372 ns setup and +0.082 ns hold against run r32's +0.182 and
  +0.069 ns. Electrical failed on two items that build 4's database has too:

  ::

     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_27_net5727/X 9 (at most 8)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: shot_out_ready

  shot_out_ready's port buffer (input5726 in run r32) is missing from the global placement's
  database. The region's hook removes no cell, so placement's own repair removed it on the new
  floorplan. The
  leaf buffer with nine loads comes from the clock tree step. Neither was traced further.
- The leaf clock buffers' power density beside the region was not changed.
