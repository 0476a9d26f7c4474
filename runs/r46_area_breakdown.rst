Area breakdown of release 1.5 and layout trials
===============================================

Release 1.6 must take the partition under 1,000,000 um2 and each top's bounding box under
5,880,000 um2 at the same function and clock. Run r46 breaks release 1.5's routed levels down by
unit and by cell class before any change, and tries three layout settings and one synthesis
setting on release 1.5's partition, to see which of them recover area.

Breakdown
---------

``scripts/area_breakdown.py`` reads the netlists that sign-off wrote of run r45's layouts (the clean
clone of release 1.5, DEFs 2b776efe and f6e37d87). Units come from the power breakdown's rules:
cells with a hierarchical name take their unit, and the others the unit of most of the registers,
macros and ports that they reach. Classes come from the names that the flow gives the cells it
adds (``rebuffer``, ``split``, ``fanout``, ``load_slew``, ``max_cap``, ``remap``, ``input``,
``output`` for repair, ``hold`` for hold repair, ``spare_`` for the spare groups), from the clock
network as the power breakdown traces it, and from the Liberty function of the rest. Macros and the
partitions are left out.

.. csv-table:: rhc_stripe, um2 (run r45 netlist)
   :header: Unit, sequential, combinational, tie cells, repair buffers and sizing, clock gates, clock tree, hold buffers, spares, antenna diodes, Total

   bank, 30790, 8124, 4601, 5358, 247, 0, 73, 0, 5, 49199
   shot unit, 22553, 49965, 428, 4454, 154, 0, 15, 0, 5, 77575
   line buffers, 65028, 5697, 1016, 3055, 247, 0, 0, 0, 5, 75049
   stencil lanes, 40443, 53039, 675, 7593, 0, 0, 0, 0, 0, 101750
   stencil other, 17953, 2253, 240, 871, 62, 0, 7, 0, 5, 21391
   clock tree, 0, 0, 0, 36, 123, 10534, 0, 0, 27, 10721
   ports and other, 5452, 0, 29, 1065, 0, 0, 746, 4280, 446, 12019
   total, 182220, 119079, 6989, 22432, 833, 10534, 840, 4280, 495, 347703

.. csv-table:: rhc_top, um2 (run r45 netlist)
   :header: Unit, sequential, combinational, tie cells, repair buffers and sizing, clock gates, clock tree, root delay chain, forwarded clock lines, hold buffers, spares, antenna diodes, Total

   shot buffer, 43654, 4043, 6633, 5124, 278, 0, 0, 0, 4046, 0, 0, 63779
   dispatch, 14796, 13295, 240, 1386, 62, 0, 0, 0, 630, 0, 87, 30495
   delay line, 898, 0, 0, 24, 0, 0, 0, 0, 0, 0, 0, 922
   dose scale, 132324, 35446, 2177, 7677, 1851, 0, 0, 0, 1328, 0, 49, 180852
   output queue, 48018, 18041, 718, 4844, 586, 0, 0, 0, 58, 0, 11, 72278
   links, 47120, 154, 646, 1892, 1018, 0, 0, 0, 704, 0, 2613, 54147
   registers, 8618, 7797, 51, 1537, 0, 0, 0, 0, 15, 0, 0, 18017
   partitions, 0, 0, 232, 337, 0, 0, 0, 0, 0, 0, 272, 842
   PLL, 0, 0, 58, 9, 0, 0, 0, 0, 0, 0, 0, 67
   clock tree, 0, 0, 0, 0, 0, 17578, 116, 198, 0, 0, 0, 17892
   ports and other, 0, 0, 232, 718, 0, 0, 0, 0, 36, 5715, 218, 6920
   total, 295430, 78777, 10988, 23549, 3794, 17578, 116, 198, 6817, 5715, 3250, 446211

Flops are half of the partition (2,881, of which 1,024 in the line buffers and 636 in the stencil
lanes) and two thirds of the top (4,640, of which 1,216 in the dose scaling's word store, 512 in its
table, and 304 dose and 304 time-stamp flops in the output queue). Of the tie cells, 564 at each
level hold the four macros' constant pins, one for each pin; the rest hold the reset pins of flops
without a reset, eight to a tie cell.

Trials on the partition
-----------------------

Each trial is a flow variant of release 1.5's partition netlist (synthesis as in run r45) run to
the final database, with one setting changed.

.. list-table:: Partition trials, design area with macros and movable cells (um2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - After placement repair
     - Final design area
     - Change
   * - release 1.5's settings
     - 706,955
     - 720,026
     - reference
   * - placement without its timing repair kept
     - 703,814
     - not reached (the run also asked for area recovery, which stopped it at global route)
     - movable cells at global route 345,106 against 343,023, +2,083
   * - downsizing with the slack left (area recovery at 50% and 100%)
     - not run
     - 720,026
     - none
   * - shared tie cells on the macros' pins, 8 a cell
     - 707,229
     - 720,258
     - +232
   * - the same within 10 um and 25 um of edge
     - 706,960, 706,682
     - 720,140, 720,392
     - +114, +366

- The timing-driven placement's own buffering (14,675 um2) is only a third of the repair class.
  Without it, the placement repair found 184 slew, 241 fanout and 315 capacitance violations and
  inserted 1,697 buffers in 860 nets, since the cells' fanout limit is 8, and the setup repair
  behind the tree upsized more. Not taken.
- Downsizing changed no cell: 2,815 of 2,881 flops and nearly all gates and repair buffers are
  already the smallest drive. Worst setup +0.41 ns and hold +0.10 ns at global route, before and
  after. The flow's own area recovery step stops in this version, because its power report names
  no corner while two are loaded. Not taken.
- A floorplan hook that joined the macros' constant pins onto shared tie cells removed 492, 296
  and 452 tie cells. The placement repair then added exactly as many back, as tie cells that held
  too many pins or too much wire (the tools' notes quote the line). The repair keeps one tie cell
  for every macro pin, so the hook is not kept.
- Synthesis at high effort kept the netlist that meets the clock in the least area: the partition
  fell from 639,392 to 635,468 um2 (macros included) and 16,155 to 15,736 cells, the top from
  717,476 to 715,892 um2, with the clock met by the estimate (0.02 and 0.001 ns). Equivalence of
  the partition's netlist was proved again. Taken for release 1.6 (specification, Release 1.6,
  item P2).

Not run: sign-off on any trial, and the top's layout, since the trials changed the partition's
layout only through settings that the top shares.
