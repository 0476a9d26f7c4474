Top setup by path class, release 1.3 against release 1.4
========================================================

The top's setup slack at the slow corner in func mode fell from +0.182 ns in release 1.3 to
+0.010 ns in release 1.4, and flat timing across both levels from +0.175 to +0.038 ns. Run r42
sorts the top's paths of both releases into classes, finds what moved the classes that lost, and
ranks fixes in the top's flow. It builds no layout, and runs the first global placement alone
to tell the floorplan changes apart.

Method
------

Each release's top was timed in OpenSTA 3.1.0 from sign-off's own inputs: the netlist and the
slow-corner SPEF of its sign-off folder, the kit's slow Liberty, the SRAM view as sign-off reads it,
the partition and PLL views of that release, and that release's func SDC (release 1.4's from
commit 0ceebcf, which still names ``core_clk_out_west``). Clocks are propagated, with the SDC's
derates, on-chip variation with reconvergence pessimism removed, and recovery and clock gating
checks. Release 1.4 comes from run r38's clean clone, release 1.3 from its rebuild in run r38.
The timer reproduces sign-off's worst path to the picosecond at release 1.4 (+0.0102 ns) and reads
+0.1836 against +0.1823 ns at release 1.3, where the shot input's port delay is counted from
another register of the same mean arrival.

The flat runs read both levels' sign-off netlists and the partition's SPEF once for each instance.
Positions come from each release's final DEF, and from the global placement databases of the
same builds, written out as DEF. The classes follow ``flow/path_classes.tcl``, which now holds the
added ones, and each class reports its worst path. In these runs the unit classes (shot buffer
registers, dispatcher, stripe links, dose scale, output queue, clock gate enables) start at the
top's registers, so that port paths stay in the port classes.

Classes
-------

.. list-table:: Worst setup slack by class, slow corner, func mode (ns)
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - Top 1.3
     - Top 1.4
     - Flat 1.3
     - Flat 1.4
   * - write pointer into SRAM enable
     - +0.689
     - **+0.010**
     - +0.689
     - **+0.010**
   * - read pointer into SRAM enable
     - +0.953
     - +0.378
     - +0.953
     - +0.378
   * - SRAM address
     - +1.550
     - +0.366
     - +1.550
     - +0.366
   * - SRAM write data and mask
     - +4.310
     - +4.642
     - +4.310
     - +4.642
   * - SRAM read into capture
     - +0.647
     - +0.632
     - +0.647
     - +0.632
   * - shot buffer registers
     - +0.690
     - +0.421
     - +0.690
     - +0.421
   * - dispatcher
     - +0.558
     - +0.614
     - +0.558
     - +0.614
   * - stripe links
     - +1.131
     - +1.109
     - +1.131
     - +1.109
   * - dose scale
     - +0.503
     - +0.627
     - +0.503
     - +0.627
   * - output queue, word store into the output register included
     - +0.912
     - +0.416
     - +0.912
     - +0.416
   * - clock gate enables
     - +1.131
     - +0.977
     - +1.131
     - +0.977
   * - register port and registers
     - +0.450
     - +0.794
     - +0.450
     - +0.794
   * - shot input, data and valid (3.3 ns in)
     - +0.184
     - +0.991
     - +0.231
     - +1.085
   * - shot_in_ready (3.3 ns out)
     - +1.176
     - +1.614
     - +1.129
     - +1.520
   * - corrected output, data and valid (2.9 ns out)
     - +1.907
     - +1.018
     - +1.860
     - +0.924
   * - shot_out_ready (2.9 ns in)
     - +0.374
     - +0.496
     - +0.421
     - +0.590
   * - register port inputs / outputs (20 ns)
     - +17.214 / +18.068
     - +17.603 / +18.915
     - +17.214 / +18.068
     - +17.603 / +18.915
   * - scan inputs / outputs (40% of the period)
     - +1.090 / +1.224
     - +1.268 / +1.524
     - +1.132 / +1.184
     - +1.354 / +1.455
   * - partition cmd\_ inputs
     - +4.270
     - +4.170
     - +4.266
     - +4.162
   * - partition edge\_ inputs
     - +2.775
     - +2.867
     - +2.771
     - +2.889
   * - partition step\_ and cfg\_ inputs
     - +3.619
     - +3.678
     - +3.662
     - +3.701
   * - partition sum\_ outputs
     - +3.807
     - +4.406
     - +3.812
     - +4.414
   * - partition edge\_ outputs
     - +3.130
     - +3.776
     - +3.136
     - +3.785
   * - partition step\_ outputs
     - +4.032
     - +4.052
     - +4.038
     - +4.060
   * - core reset recovery
     - +0.525
     - +0.640
     - +0.520
     - +0.632
   * - inside the partitions
     -
     -
     - +0.175
     - +0.099
   * - worst of the level
     - +0.184
     - +0.010
     - +0.175
     - +0.010

In the flat runs the top's own paths read the same as at the top, since none of them touches a
partition. The port classes differ because the port delays count from the mean clock arrival over
every register, the partitions' included. The flat check itself (``scripts/flat_timing``, run
r38) reads +0.038 ns at release 1.4 on the same path that OpenSTA reads at +0.010 ns. Its timer
gives the X1 cells that drive long nets less delay (``rebuffer7289``, an inverter X1 into 60 fF,
takes 0.38 against 0.405 ns). At release 1.3 both read +0.175 ns, on a stencil lane path inside
the partitions.

Seven classes lost more than 0.1 ns: SRAM enable and address from both pointers, shot buffer
registers, the output queue, the corrected output and the clock gate enables. The shot input,
the register port and the partition outputs gained.

Write pointer into SRAM enable
------------------------------

Sign-off's worst path at release 1.4 (``timing/func/slow_1p08V_125C/setup.rpt``, a selection of
its lines):

::

   Fanout       Cap      Slew     Delay      Time   Description
                      0.0789    0.0022    2.5594 ^ u_shot_buffer.write_pointer[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       5  149.6910    0.4812    0.4934    3.4915 ^ rebuffer6212/X (sg13g2_buf_2)
       6  102.9169    0.2754    0.3387    5.5753 v rebuffer7255/X (sg13g2_buf_2)
       6   98.9986    0.6248    0.5814    6.3686 ^ rebuffer7256/X (sg13g2_buf_1)
       1   59.6273    0.3847    0.4054    7.0836 ^ rebuffer7289/Y (sg13g2_inv_1)
                      0.2024    0.0260    7.2899 v u_shot_buffer.g_macro[3].u_sram.u_macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)
                      0.1211    0.0180    7.8743 ^ u_shot_buffer.g_macro[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                               -0.5231    7.3001   library setup time
                                          0.0102   slack (MET)

.. list-table:: Worst path into macro 3's A_MEN (ns, um)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - 1.3
     - 1.4
     - Change of slack
   * - launching flop
     - write_pointer[3]
     - write_pointer[6]
     -
   * - launch clock, late
     - 2.393
     - 2.559
     - -0.166
   * - SRAM clock, early
     - 1.628
     - 1.720
     - +0.092
   * - reconvergence pessimism removed
     - 0.134
     - 0.169
     - +0.035
   * - clock pin to A_MEN
     - 4.274
     - 4.731
     - -0.457
   * - of which buffers and inverters
     - 3 cells, 0.578
     - 7 cells, 2.258
     -
   * - library setup at A_MEN
     - 0.340 (rising)
     - 0.523 (falling)
     - -0.183
   * - length from cell to cell
     - 864
     - 1,416
     -
   * - slack
     - +0.689
     - +0.010
     - -0.679

The clock moved the path by 0.04 ns. The macro takes its clock where its capture clock gate does
(``flow/macro_clocks.tcl``), and at release 1.4 that leaf was full, so its macro pins moved to a
copy of the leaf buffer (``_sram``, ``flow/rhc_top/global_route.tcl``) at the same arrival. The
launching flop hangs three buffer levels under that leaf, 0.67 ns later after the pessimism is
removed, against 0.63 ns in release 1.3. This skew is the price of the SRAM read lead.

The rest is the data path and the endpoint's edge. The SRAM's Liberty asks 0.13 ns more setup for
a falling A_MEN than for a rising one at the same slews, and release 1.4's worst edge is the falling
one, arriving with 0.20 ns slew. The data path lost 0.457 ns on long nets driven by X1 and X2
cells. ``rebuffer7255`` (x = 447 um) drives 388 um east to ``rebuffer7257``, and ``rebuffer7256``
(x = 821 um) drives macro 3's enable gate ``_09411_``, which sits 175 um back west at x = 650 um.
From there an inverter X1 and an inverter X8 carry the signal 570 um to the pin at x = 1,223 um.

Two things let these buffers stand:

- The setup repair behind the clock tree, which at release 1.3 removed 544 buffers, resized 1,694
  cells and inserted 344 buffers, was taken back whole at release 1.4 after it had reached
  +0.329 ns on its own estimate (Tools, section Notes from the logs). The step's report
  then read -1.29 ns against -0.82 ns at release 1.3.
- The repair after global routing ended at +0.586 ns on its estimate, so it read this path at
  +0.586 ns or better. The flow's final report, on its own extraction, reads it at +0.28 ns.
  Sign-off reads +0.010 ns. The top repairs setup with no margin, where the partition repairs
  with 0.3 ns for the same reason (run r36).

Every cell on the worst paths into the SRAM enable, the word store's output and the prefetch count
keeps the size and place that the timing-driven global placement gave it, and no later step
changed one of them (compared in the DEFs of global placement, detailed placement, the clock tree
and the final layout). At release 1.3 the repair behind the tree had resized ``rebuffer7347`` on
the enable path from X1 to X2, and had moved ``rebuffer7286`` 112 um east to the far end of the
dispatcher's long net into the prefetch count, with a size up.

The paths are long because the shot buffer's control logic moved west. Macros 0 and 2 take their
control pins at x = 387 um and macros 1 and 3 at x = 1,223 um, and the pointers, the fill count and
the enable logic lie between them:

.. list-table:: Mean x of the shot buffer's control flops (um)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - 1.3, first placement
     - 1.4, first placement
     - 1.3, final
     - 1.4, final
   * - write_pointer
     - 427
     - 349
     - 506
     - 382
   * - read_pointer
     - 479
     - 376
     - 552
     - 405
   * - skid_count
     - 445
     - 310
     - 518
     - 342
   * - port_valid
     - 501
     - 322
     - 538
     - 338
   * - skid queue flops west of x = 240 um
     - 0
     - 32
     - 0
     - 15

The move is there already in the first global placement, which sees neither ports nor timing and
runs before any top spare group exists. At release 1.3 the shot input region took the band's whole
height west of x = 240 um, so only its members were placed there. Release 1.4 keeps three free rows
beside each capture strip (``INPUT_REGION_GAP``, run r34) for the cells at macros 0 and 2's pins.
The skid queue's flops now take those rows, and the fill count, the write pointer and with it the
read pointer follow them west. Every enable and address path into macros 1 and 3 grew by about
125 um, and those into macros 0 and 2 shrank:

.. list-table:: Worst setup slack at the macro control pins (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - A_MEN 1.3
     - A_MEN 1.4
     - A_ADDR 1.3
     - A_ADDR 1.4
   * - 0 (west)
     - +1.167
     - +1.539
     - +1.869
     - +1.865
   * - 2 (west)
     - +1.229
     - +1.573
     - +1.688
     - +2.255
   * - 1 (east)
     - +0.731
     - +0.751
     - +1.550
     - +0.803
   * - 3 (east)
     - +0.689
     - +0.010
     - +1.675
     - +0.366

Spare group 6 sits in the middle of the cluster (x = 392 to 442 um, y = 1,520 um), but the
placement had moved before the top's groups went in. The forwarded clock line lies on the part of
the tree that launch and capture share, so it leaves the skew alone.

As an estimate on sign-off's parasitics, with only the cells' pins changed, sizing
``rebuffer6212`` to sg13g2_buf_4, ``rebuffer7256`` to sg13g2_buf_4 and ``rebuffer7289`` to
sg13g2_inv_4 takes this path from +0.010 to +0.673 ns and the top from +0.010 to +0.416 ns. The
limit then moves to the output queue (+0.416 ns) and the prefetch count (+0.421 ns). Nothing was
built with these sizes.

Read pointer into SRAM enable and SRAM address follow the same cause, through the same cells
after ``_09389_``. Into macro 3's address, ``_09402_``, an AOI22 X1 beside ``rebuffer7256``, drives
402 um to an inverter X2 at the pin (1.161 ns).

Output queue and corrected output
---------------------------------

In release 1.4 the output queue lies at the south end of the spine, beside the PLL, far from its
pins on the notch wall (x = 1,964 um, y = 1,323 to 1,701 um):

.. list-table:: Mean y of spine units (um)
   :header-rows: 1
   :widths: 46 18 18

   * - Cells
     - 1.3
     - 1.4
   * - output queue entries, first placement
     - 1,316
     - 281
   * - output queue entries, final
     - 1,293
     - 282
   * - dose table entries, final
     - 525
     - 1,031
   * - register port and registers, final
     - 848
     - 1,328

The dose field's output registers (``shot_out_data[23]`` to ``[38]``, 19 flops with their copies)
went with the queue to y = 295 to 520 um. ``shot_out_data[30]`` at (1,798, 484) um drives 754 um to
an X1 repeater and 291 um more to the X1 port buffer, 2.055 ns from clock pin to port, where the
class's worst path in release 1.3 took 0.99 ns. The word store into the output register, which
the output queue class also holds, lost 0.50 ns on the same kind of nets as the SRAM enable:
``_11753_``, a NAND3 X1, drives 549 um to the gates at the output register (1.262 ns), after two
X1 repeaters of 0.70 ns each.

The swap of the queue and the dose table is there in the first global placement, which found a
shorter total wire length that way (1,144,277 against 1,186,096 um), and the timing-driven second
placement, which sees the pins, kept it. The inputs of the first placement that release 1.4
changed are the partition's outline (7.56 um taller for its own spare groups, so the top is
15.12 um taller), the input region's free rows and the PLL halo's blockage to the gcell lines.
The placement runs below show that the free rows tipped the spine on release 1.4's floorplan,
while on release 1.3's floorplan they move the shot buffer's control but leave the queue in the
north. The swap brought the register port to its north-edge pins, and that class gained 0.34 ns.

Placement runs
--------------

To tell the floorplan changes apart, the first global placement alone (the flow's command, its
density and padding, 4 threads) was run again on copies of each release's floorplan database with
one change at a time. The shot input region was taken down and made again with its 65 members. Made
again with its own box, it gives the flow's wire length to the last digit (1,144,277.30 um), so the
runs repeat the flow's.

.. list-table:: First global placement, mean position (um)
   :header-rows: 1
   :widths: 34 14 14 14 14 14

   * - Floorplan
     - write_pointer x
     - skid_count x
     - output queue y
     - dose table y
     - wire length (um)
   * - 1.3 as built
     - 427
     - 445
     - 1,316
     - 545
     - 1,186,096
   * - 1.3 with 1.4's free rows
     - 354
     - 327
     - 1,243
     - 633
     - 1,170,608
   * - 1.4 as built
     - 349
     - 310
     - 281
     - 1,048
     - 1,144,277
   * - 1.4 with 1.3's full-height region
     - 464
     - 478
     - 1,329
     - 519
     - 1,169,728
   * - 1.4 with the control held from x = 480 um
     - 507
     - 480
     - 278
     - 1,028
     - 1,150,992

The free rows beside the capture strips move the control west by 70 to 120 um on either floorplan,
and 29 to 32 skid queue flops take the rows west of x = 240 um. On release 1.4's floorplan they also
turn the spine around, and a full-height region turns it back. A region that holds the 36 pointer,
count and issue flops east of x = 480 um (last row) brings the control back to release 1.3's final
position and leaves the spine as it is. These runs place cells only; no timing was taken from them.

Shot buffer registers and clock gate enables
--------------------------------------------

The dispatcher's take of the head entry reaches the prefetch count at the west end of the band.
At release 1.4, one net of 1,352 um from ``_09439_`` (AND2 X2) at (1,677, 1,179) um feeds
``_09459_``, an AOI22 X1, and that gate and the inverter X1 after it take 1.636 ns. At release 1.3
the net was 1,257 um, and the same gate and an inverter X2 took 0.686 ns. The pair from the
dispatcher to the prefetch count lost 1.09 ns (+1.515 to +0.421 ns). The clock gate enables lost
0.15 ns on a path from the dispatcher's state into a word store gate across the rearranged spine,
which was not traced further.

Classes that gained
-------------------

- Shot input, +0.81 ns: the input buffer of ``shot_in_valid`` is an X1 in the region (0.171 ns)
  where release 1.3 had a delay cell outside it (0.659 ns), and the ready register moved 170 um
  closer (run r34's region fix and port buffers).
- Partition sum\_ and edge\_ outputs, +0.60 and +0.65 ns: the partition's 0.3 ns repair margin
  (run r36) shortened its output paths, and its timing views show it.
- Register port, +0.34 ns, and dose scale, +0.12 ns: the spine's rearrangement.

Fixes
-----

Ranked by expected gain on the top's worst slack.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Rank
     - Fix
     - Expected gain
     - Cost
   * - 1
     - Repair setup at the top with a 0.3 ns margin (``SETUP_SLACK_MARGIN`` in
       ``flow/rhc_top/config.mk``, as the partition does), and stop the clock tree step in
       ``flow/post_cts.tcl`` when its setup repair leaves the netlist unchanged although setup
       failed on its estimate before it (-0.665 ns on 13 endpoints at release 1.4), so that the
       cause is found instead of passed on. The flow reads the worst path 0.27 ns (final
       extraction) to 0.58 ns (global routing estimate) better than sign-off.
     - +0.4 ns on the top: three sizes on the worst path gave +0.673 ns there and +0.416 ns for
       the top in the estimate above. The word store and prefetch paths need buffers of the same
       kind.
     - More resized cells and buffers, and repair time. Faster data paths into the SRAMs eat
       fast-corner hold at the macros' data and address pins (+0.081 and +0.142 ns now), which
       the hold margin of 0.1 ns repairs with more buffers. A change of clock buffers by the repair would
       move the forwarded clocks' leads, and core_clk_out_west's slow lead has no margin.
   * - 2
     - An output region at the spine's north end beside the notch wall for ``u_out_queue`` and
       the output registers, in ``flow/rhc_top/floorplan.tcl`` beside the shot input region,
       with its edges on rows. This puts the queue where the plan places it and takes the
       choice away from the first placement.
     - Corrected output back toward +1.9 ns and the output queue toward +0.9 ns (release 1.3's
       figures with the queue beside its pins). After fix 1 these classes set the limit. Taking
       the free rows back would also turn the spine, but it brings back run r34's overflow at the
       region's east edge, and the placement runs show that the spine's order hangs on small
       changes far from it.
     - A fence in the spine, whose columns under the TopMetal1 straps carry most of the top's
       overflow (run r34). The dose multiply then writes the queue over a longer distance, as in
       release 1.3.
   * - 3
     - Keep the shot buffer's pointers, fill count and issue flops between the two macro pin
       columns: a region from about x = 480 to 800 um in ``flow/rhc_top/floorplan.tcl``, so that
       the skid queue may use the free rows but the control may not follow it west. The
       placement run above holds them at x = 507 um.
     - About +0.3 ns on the east macros' enable and address and on the prefetch count beyond
       fix 1, from the 125 um that release 1.4 moved.
     - shot_in_ready's path from shot_in_valid (+0.991 ns) grows by about 0.1 to 0.15 ns for each
       100 um east. The west macros keep more than 1.5 ns.
   * - 4
     - Give the shot buffer macros' clock less lead: take A_CLK one stage later than the capture
       gate's leaf in ``flow/macro_clocks.tcl``, within the lead bound of 0.20 ns (slow leads
       0.33 to 0.39 ns now).
     - Up to +0.13 ns on every SRAM enable and address path.
     - The read into capture loses as much (+0.632 ns now). Fast-corner hold at A_DIN and A_ADDR
       loses about 0.06 ns and needs hold buffers on up to 288 pins. Not worth it before fixes 1
       to 3.

What failed or went unchecked
-----------------------------

- No layout was built beyond the first global placement. The gains of fixes 1 to 3 are
  estimates: fix 1 from resized cells on fixed parasitics, fixes 2 and 3 from release 1.3's
  placement and timing.
- Why the repair behind the clock tree took its result back was not traced.
- The placement runs changed the input region only. The partition's taller outline and the
  halo's blockage were not taken back one at a time.
- Hold was not classed. The fast corner and the typical corner were not classed.
- The first 1.3 figure of the shot input class differs from sign-off's by 1.3 ps, since the port
  delay's reference register is chosen among equal ones.
- The new classes of ``flow/path_classes.tcl`` were run once with ``make layout-classes-rhc_top``
  on a copy of a later top layout, only to see that each of them finds its paths. Its figures are
  not part of this record.
