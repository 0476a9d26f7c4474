Release 1.4 base: spare groups, forwarded clocks and the input region together
==============================================================================

Run r36 puts the reviewed spare groups (run r35), core_clk_out's line without a repeater (run r33)
and the shot input region fix (run r34) into one layout of each level, and settles what they
did to each other. It is seven builds at 4 threads, each from the floorplan, judged with
``signoff run ... --only slack,electrical`` and the forwarded clock trim's own reading on
sign-off's extraction. The last build is the release 1.4 base: partition DEF ``6e487cba``, top
DEF ``972ce41a``, built twice with the same result.

Partition
---------

The reviewed groups (21 of 16 cells, 1.7% of the cells, 4,280 um2) and the outline that counts
them (growth 1.115, die 1,620.48 x 650.16 um) gave 52.3% utilization, but one path missed setup
at sign-off by 0.022 ns, ``g_bank[0].u_bank.newer_lane[0]`` to ``u_shot_unit.cell_value[3][1]``
through a NOR2B X1 driving 80 fF, while the flow's own report read +0.36 ns on the same layout.
The flow's extraction reads these paths about 0.35 ns faster than sign-off's, so the partition now
repairs setup with a 0.3 ns margin.

::

   PASS  slack        42 of 42 items passed
   figures: period_ns=6.154 setup_slack_ns=0.099328 hold_slack_ns=0.08638
   PASS partition utilization on rhc_stripe 6_final: 52.3% ... target 52 +- 1

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 22 14

   * - Build
     - Overflow (tracks)
     - core_clk_out lead, slow / fast (ns)
     - core_clk_out_west lead, slow / fast (ns)
     - Slack, electrical
   * - spares and line, no region fix
     - 341
     - 1.364 / 0.567
     - 0.915 / 0.354 (out)
     - leaf fanout 11 (fail)
   * - with the region fix
     - 49
     - 1.310 / 0.607 (out)
     - 0.970 / 0.399
     - setup -0.046 (fail)
   * - restored port buffer X4
     - 68
     - 1.362 / 0.565
     - 0.876 / 0.324 (out)
     - pass
   * - west targets measured again
     - 62
     - 1.386 / 0.586
     - 0.961 / 0.400
     - pass, on release 1.3's partition views (stale)
   * - on the new partition
     - 67
     - 1.331 / 0.575 (out)
     - 0.944 / 0.392
     - not run
   * - three trim rounds (base)
     - 67
     - 1.356 / 0.586
     - 0.990 / 0.417
     - pass

What each build showed:

- Without the region fix, the SRAM clock move put the four shot buffer macros on the leaf of
  their capture gates, which then drove 11 pins against the fanout limit of 8. The region fix
  moves the macro pins of an overfull leaf to a copy of its buffer.
- Timing-driven placement on the new floorplan took shot_out_ready's port buffer out, and the X1
  that the region fix put back could not be sized: 4 endpoints into the output queue's clock gates
  missed by up to 0.046 ns. The restored buffer is now an X4.
- With the spare flops on the tree and the region's new rows, the tree step read core_clk_out_west
  0.438 and 0.333 ns short of the routed lead (0.560 and 0.375 in run r29), took no root delay and
  left the lead 0.084 ns short. Its targets now follow that measurement (0.522 and 0.067 ns), and
  the step takes one stage.
- The trim's second round reroutes core_clk_out's long run, which moved its slow lead from 1.357 to
  1.330 ns. A third round takes it back to 1.356 ns.

The base's leads on the trim's reading are inside the interface's tolerance, core_clk_out_west's
slow lead by no margin (0.990 against 0.96 +- 0.03). The release run judges them with the
forwarded clock check on sign-off's own extraction.

Global routing
--------------

The region fix removes the overflow at the shot input region's edge (149 tracks there in r32,
none now). 67 tracks on 60 gcell edges are left elsewhere, in the band east of the region and
in the spine, none on an edge short of real tracks, and detailed routing ends with no violation.
The router stops once no edge is short of real tracks, so detailed routing still starts with some
overflow; this item stays open (specification, Limitations and open items).

Spare groups of the base
------------------------

::

   rhc_stripe 6_final.def: 21 groups, 336 spare cells, 19775 logic cells, spares 1.7% of the level's cells
   PASS spare reach on rhc_stripe: farthest logic cell _13898_ at 169.5 um from group 0, reach 180 um
   rhc_top 6_final.def: 28 groups, 448 spare cells, 19054 logic cells, spares 2.3% of the level's cells
   PASS spare reach on rhc_top: farthest logic cell u_out_queue.g_entry[3].time_stamp[15]$_DFF_P_ at 176.5 um from group 10, reach 180 um

The top's share is 2.3%, above the 1 to 2% asked for: its logic lies in a spine 337 um wide, the
shot input arm and the rows beside the PLL halo and the input region, which the 180 um reach
covers only with 28 groups.
