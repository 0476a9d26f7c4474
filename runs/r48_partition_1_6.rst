Partition of release 1.6: layout and sign-off
==============================================

Run r48 lays out the partition from run r47's netlist and signs it off. It is the first layout of
release 1.6 and the one that the tops of run r49 take.

Outline
-------

The outline script sizes the band from the synthesized cells (265,075 um2, scan flops at their
scan size) at 52% and the layout growth of 1.115, as in release 1.5, and that gives 155 rows: the
partition is 1,620.48 x 593.46 um (961,690 um2), 15 rows below release 1.5's 1,620.48 x 650.16 um
(1,053,571 um2) and 38,310 um2 under the goal of 1,000,000. Sign-off counts 301,009 um2 of routed
cells over the core less the macros (573,342 um2), which is 52.5%, inside 52% +- 1.

A first layout with release 1.5's placement density of 0.60 routed clean, but global routing ended
74 tracks over the reserve on 68 edges, against 1 in release 1.5, all of them in the middle of the
band, around the stencil's sequencer, the banks' address and deposit registers and the new
capture selects; the band is 15 rows shorter at the same width and that hub has more wires. Two
trial variants at densities of 0.55 and 0.52 gave 59 and 38 tracks, and setup +0.43 and +0.59 ns
against +0.49 at 0.60. The partition takes 0.52. The overflow map of the trial at 0.52 still
shows the hub, on Metal2 and Metal3 over their reserve with free raw tracks; detailed routing
ends with no violation.

The router's figures count edges between gcells. Its first route of the stage ends 81 tracks
over on 76 edges, and the incremental routes behind the repairs end the stage at 38 tracks on 38
edges, the figure that this record, the run table and the specification give. The map first
committed with this record was drawn from the first route's report and read 49 + 32 = 81 tracks;
it is now drawn from the stage's last report and reads 19 + 19 = 38 (redrawn from run r53's
rebuild of this layout, whose DEF is the same).

Sign-off
--------

``signoff run signoff/rhc_stripe.toml -j 4 --record``, 1,775 s:

::

   PASS  goals        2 of 2 items passed
   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Partition figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run r45)
     - Release 1.6 (run r48)
   * - die area (um2)
     - 1,053,571
     - 961,690
   * - routed cells, utilization
     - 347,303 um2, 52.2%
     - 301,009 um2, 52.5%
   * - setup, slow corner (ns)
     - +0.509
     - +0.589
   * - hold, fast corner (ns)
     - +0.069
     - +0.073
   * - power on the workload (mW)
     - 16.172
     - 18.491
   * - static IR drop
     - 0.036%
     - 0.031%
   * - spare groups, share, farthest logic cell
     - 21, 1.7%, 169.6 um
     - 23, 2.1%, 176.2 um
   * - wire length (um)
     - 1,301,123
     - 1,166,179

Power rose by 2.32 mW, as the design review estimated for the centre row's reads (AR16-11, 2.3
mW): the macros now take 10.65 mW. The goal is 23.9 mW. The spare groups follow the cover, which
the shorter band spreads over more groups.

Area by class and unit
----------------------

From the netlists that sign-off wrote of run r45's and run r48's layouts, by
``scripts/area_breakdown.py``:

.. list-table:: Standard-cell area of rhc_stripe by class (release 1.6 against 1.5)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Class
     - Before (um2)
     - After (um2)
     - Difference (um2)
     - Difference (%)
   * - sequential
     - 182220
     - 149643
     - -32578
     - -17.9
   * - combinational
     - 119079
     - 112777
     - -6301
     - -5.3
   * - tie cells
     - 6989
     - 6459
     - -530
     - -7.6
   * - repair buffers and sizing
     - 22432
     - 17461
     - -4971
     - -22.2
   * - clock gates
     - 833
     - 833
     - +0
     - +0.0
   * - clock tree
     - 10534
     - 8838
     - -1696
     - -16.1
   * - hold buffers
     - 840
     - 983
     - +143
     - +17.1
   * - spares
     - 4280
     - 4688
     - +408
     - +9.5
   * - antenna diodes
     - 495
     - 495
     - +0
     - +0.0
   * - total
     - 347703
     - 302179
     - -45525
     - -13.1

.. list-table:: Standard-cell area of rhc_stripe by unit (release 1.6 against 1.5)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - Before (um2)
     - After (um2)
     - Difference (um2)
     - Difference (%)
   * - bank
     - 49199
     - 49835
     - +636
     - +1.3
   * - shot unit
     - 77575
     - 76855
     - -721
     - -0.9
   * - line buffers
     - 75049
     - 35991
     - -39057
     - -52.0
   * - stencil lanes
     - 101750
     - 98081
     - -3669
     - -3.6
   * - stencil other
     - 21391
     - 19760
     - -1631
     - -7.6
   * - clock tree
     - 10721
     - 9025
     - -1696
     - -15.8
   * - ports and other
     - 12019
     - 12632
     - +613
     - +5.1
   * - total
     - 347703
     - 302179
     - -45525
     - -13.1

The routed cells fell by 45,525 um2 (13.1%) against the plan's 44,300. Of that, P2 alone gave
about 2,400 on release 1.5's RTL (a trial layout of that netlist in run r48, whose flow netlist
read 344,841 um2 without the 495 um2 of input diodes that sign-off's netlist holds, against the
estimate of 4,300), so P1 gave about 43,100 against its 40,000. The line buffers lost 52%, and the flops
32,578 um2. Repair buffers fell by 4,971 um2 with the fewer cells to reach.

What failed or went unchecked
-----------------------------

- The global routing overflow over the reserve is 38 tracks where release 1.5 had 1. It is
  listed as open in the specification's open items; detailed routing and sign-off's routing and
  DRC checks pass.
- The two-cell build was checked by simulation only (run r47), not laid out.
