Both tops of release 1.6: layout and sign-off
=============================================

Run r49 lays out ``rhc_top`` and ``rhc_top_nw`` from run r47's netlist on run r48's partition
(DEF 27c6d465, views from sign-off's extraction) and signs both off with ``--record``.

Outline
-------

The partitions are 593.46 um high, so the top is 1,602.72 um high with the notch (1,620.48 x
393.12 um, release 1.5's size) above the east column. The spine follows the top's own synthesized
cells (369,773 um2) at 53% and the placement growth of 1.06, as in release 1.5, and is 352.32 um
wide, 8.64 um wider than release 1.5's: the partitions are 56.7 um lower, so the same cells need a
little more width. Both bounding boxes are 3,593.28 x 1,602.72 um (5,759,022 um2), 6.4% under
release 1.5's 6,151,672 and 120,978 um2 under the goal of 5,880,000. The floorplan check holds
the notch on both tops, and fails when asked for a notch 400 um high (``--set
NOTCH_MIN_HEIGHT=400.00``: "FAIL notch size: 1620.48 x 393.12 um, at least 1620.48 x 400.00 um").

The top's own placed cells fell from 409,550 to 395,354 um2 (-14,196, 3.5%) in ``rhc_top`` and
from 409,929 to 395,713 in ``rhc_top_nw``, against the plan's 15,400. The 161-row split would have
needed 28,500.

Sign-off
--------

::

   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rhc_top_nw: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top figures, release 1.6 (run r49) against release 1.5 (run r45)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - rhc_top 1.6
     - rhc_top_nw 1.6
     - rhc_top / rhc_top_nw 1.5
   * - setup / hold at sign-off (ns)
     - +0.488 / +0.039
     - +0.490 / +0.031
     - +0.267 / +0.035, +0.249 / +0.027
   * - flat timing, func setup / hold (ns)
     - +0.488 / +0.048
     - +0.489 / +0.032
     - +0.266 / +0.035, +0.231 / +0.026
   * - flat timing, shift setup / hold (ns)
     - +4.546 / +0.055
     - +4.501 / +0.057
     - +4.362 / +0.050, +4.474 / +0.049
   * - core_clk_out leads, slow / typical / fast (ns)
     - 1.357 / 0.857 / 0.588
     - 1.377 / 0.847 / 0.567
     - 1.383 / 0.852 / 0.577, 1.376 / 0.864 / 0.589
   * - core_clk_out_in leads (ns)
     - 0.942 / 0.600 / 0.419
     - 0.940 / 0.597 / 0.420
     - 0.964 / 0.595 / 0.410, 0.969 / 0.588 / 0.388
   * - insertion, PLL output to any clock pin (ns)
     - 3.340
     - 3.294
     - 3.415, 3.185
   * - power on the workload (mW)
     - 113.906
     - 113.912
     - 105.312, 105.637
   * - static IR drop, worst rail
     - 0.747% (VSS)
     - 0.228% (VDD)
     - 0.330%, 0.245%
   * - global routing over the reserve
     - 3 tracks on 3 edges
     - 8 tracks on 7 edges
     - 7, 8
   * - spare groups, farthest logic cell
     - 28, 173.3 um
     - 28, 170.8 um
     - 28, 178.1 um; 27, 168.2 um

- Every own check passes on both tops: flat timing (26 of 26 each), insertion, PLL halo (no other
  net within 25 um) and VDDA (0.274 mV), partition utilization (52.5%) and channels (20 um), both
  forwarded clocks at three corners, SRAM leads (40 of 40), spare reach, scan shift through all 11
  chains, the reset X check, the activity checks of both levels and reset reach.
- Forwarded clocks: the worst lead is core_clk_out_in's, 0.019 ns (``rhc_top``) and 0.020 ns
  (``rhc_top_nw``) from the interface's figure, so both lie at least 0.010 ns inside the 0.03 ns
  tolerance. The trim's per-top targets were set on release 1.5's layouts and were not set again;
  core_clk_out_in's line now shrinks a little less from slow to fast than the interface's leads,
  so its slow lead is low and its fast lead high by about the same amount.
- Insertion is set by the root delay ahead of the whole tree, which places the forwarded clocks'
  taps, and the top's tree to the spine's north end: the deepest pin is a dose field of the word
  store (3.340 ns) in ``rhc_top`` and a link relay stage (3.294 ns) in ``rhc_top_nw``.
- IR drop: ``rhc_top``'s worst VSS point is the core_clk_out trim stage beside the notch wall,
  just above the notch's floor (8.96 mV), where the TopMetal2 straps end short of the wall; release
  1.5 had its worst point at the same stage (3.96 mV). It is inside the top's 1.0% share. The
  mirror top has no cell at that corner of its straps.
- Power rose with the partitions' centre reads (4 x 2.32 mW) and is inside the 141.6 mW goal.
- The flow's own final report of ``rhc_top`` shows -0.20 ns on the path from scan_en to the
  register port's scan enables, which the layout's constraints time within one core period so
  that scan_en gets a buffer tree. The setup repair after the tree was taken back (it ended worse
  than it began, as in release 1.5), and the repair at global routing then strung 17 buffers on
  that path. Sign-off holds scan_en constant, and flat timing in the tester's window gives it
  +10.08 ns; the chain stays, and is listed.
- Flat timing before routing now estimates wires with the flow's fitted layer values. On CI's
  placement of ``rhc_top`` with the final partition (``make flat-timing OWN_CHECKS_STAGE=latest``)
  it read setup +0.018 ns; hold and the scan ports' clock spread fail there, before the clock tree
  and hold repair, as they must.

Area by class and unit
----------------------

From sign-off's netlists of run r45's and run r49's ``rhc_top``, by ``scripts/area_breakdown.py``:

.. list-table:: Standard-cell area of rhc_top by class (release 1.6 against 1.5)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Class
     - Before (um2)
     - After (um2)
     - Difference (um2)
     - Difference (%)
   * - sequential
     - 295430
     - 275644
     - -19786
     - -6.7
   * - combinational
     - 78777
     - 87317
     - +8541
     - +10.8
   * - tie cells
     - 10988
     - 10531
     - -457
     - -4.2
   * - repair buffers and sizing
     - 23549
     - 27178
     - +3629
     - +15.4
   * - clock gates
     - 3794
     - 4380
     - +586
     - +15.4
   * - clock tree
     - 17578
     - 16295
     - -1283
     - -7.3
   * - root delay chain
     - 116
     - 116
     - +0
     - +0.0
   * - forwarded clock lines
     - 198
     - 192
     - -5
     - -2.8
   * - hold buffers
     - 6817
     - 3997
     - -2820
     - -41.4
   * - spares
     - 5715
     - 5715
     - +0
     - +0.0
   * - antenna diodes
     - 3250
     - 3260
     - +11
     - +0.3
   * - total
     - 446211
     - 434626
     - -11584
     - -2.6

.. list-table:: Standard-cell area of rhc_top by unit (release 1.6 against 1.5)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - Before (um2)
     - After (um2)
     - Difference (um2)
     - Difference (%)
   * - shot buffer
     - 63779
     - 63040
     - -738
     - -1.2
   * - dispatch
     - 30495
     - 30240
     - -255
     - -0.8
   * - delay line
     - 922
     - 931
     - +9
     - +1.0
   * - dose scale
     - 180852
     - 192371
     - +11518
     - +6.4
   * - output queue
     - 72277
     - 51996
     - -20281
     - -28.1
   * - links
     - 54147
     - 53394
     - -753
     - -1.4
   * - registers
     - 18017
     - 18469
     - +451
     - +2.5
   * - partitions
     - 842
     - 635
     - -207
     - -24.6
   * - PLL
     - 67
     - 67
     - +0
     - +0.0
   * - clock tree
     - 17892
     - 16604
     - -1288
     - -7.2
   * - ports and other
     - 6920
     - 6880
     - -40
     - -0.6
   * - total
     - 446211
     - 434626
     - -11584
     - -2.6

The output queue lost its 304 dose flops (-20,281 um2), and the dose scaling gained the dose
fields' selects, gates and write-back counter (+11,518). Repair buffers rose by about 3,600 um2
and hold buffers fell by about 2,800.

Extra DRC rules
---------------

The kit's extra rules ran on each top's GDS apart from the sign-off runs
(``signoff/rhc_top_extra_rules.toml --only drc``, ``-D layout=build/rhc_top_nw/final`` for the
derivative), 2,473 and 2,525 s on two threads each:

::

   PASS  drc          3 of 3 items passed, 2473 s   (rhc_top)
   PASS  drc          3 of 3 items passed, 2525 s   (rhc_top_nw)

``make views`` in the same build wrote both hand-off sets, and the hand-off check passed 65 of 65
items for each top and 21 of 21 for the partition in each set.
