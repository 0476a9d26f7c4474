Placed trial at 6.154 ns
========================

Run r22 takes release 1.2's RTL, flow and settings to a core period of 6.154 ns (162.5 MHz, the
reference times 6.5) at both levels, and records the worst path of each class at the slow corner.
It is the starting plan of the faster speed grade. The design, its constraints and its flow are
not changed, and the release builds as before: ``make synth`` still gives release 1.2's netlists
byte for byte.

Both levels went through synthesis, placement, the clock tree, routing and the flow's own
extraction. Placement alone times the SRAM reads with ideal clocks, so we carried the trial
through the clock tree, where those paths see the real arrival at the macros, and on to routing
because the flow took only a few minutes a level. Figures from placement and the clock tree use
placement parasitics, and the routed figures the flow's extraction, not sign-off's. All of them are
estimates (est.), and sign-off did not run on the trial.

The top was laid out twice. Build A stands on release 1.2's partition views (the LEF and Liberty
of the release build's routed partition), and build B on views of the trial's own routed
partition, written by the release's view script with the flow's extraction. The two differ
mainly in the partition's clock insertion, which is 0.31 ns shorter in the trial partition's
views, and that moves the whole top tree and the forwarded clocks' leads. Every figure of build A
rests on release 1.2's views.

How the trial is built
----------------------

The trial comes from new files, which the Makefile includes. ``scripts/trial_constraints.py``
rewrites the release's functional and layout constraints of each level for the period into
``build/trial_<period in ps>/constraints``, and stops if any figure of the old period is left.
Synthesis runs the release's own script from a folder of the trial's where ``constraints/``
holds those files, so the netlists differ from the release's only by the constraints. Each
level's trial configuration (``flow/trial/rhc_stripe.mk``, ``flow/trial/rhc_top.mk``) includes
the release's configuration and changes only the netlist, the constraints and the work folder.
``flow/trial/path_classes.tcl`` reports the classes below, and ``scripts/trial_area.py`` the
standard-cell area by unit.

::

   make trial-synth
   make trial-final-rhc_stripe
   make trial-final-rhc_top TRIAL_PARTITION_VIEWS=<release 1.2's partition views>       (build A)
   make trial-views-rhc_stripe
   make trial-final-rhc_top TRIAL_PARTITION_VIEWS=<trial partition's results folder> \
     TRIAL_VARIANT=trial_partition                                                     (build B)
   make trial-report-rhc_stripe TRIAL_STAGE_REPORT=3_place     (also 4_cts, 6_final; and each top)
   make trial-area-rhc_stripe                                   (and each top)

A second build of the partition and build A from an empty trial folder, at commit 409f61a, gave
the same netlists, the same final DEFs (sha256 4be0b8374c60... for the partition, a6c8f37648ee...
for the top) and the same class reports. It took 5.2 minutes on four threads: 16 seconds of
synthesis, 1.5 minutes for the partition, 2 minutes for the top and the rest for the reports.
Build B took 2.1 minutes more and was built once.

``TRIAL_PERIOD`` defaults to 6.154. The same commands with ``TRIAL_PERIOD=7.273`` give the release
itself: its synthesized netlists equal those of ``make synth``, its placement, clock tree and
routing databases have the checksums that the release build logged, and its final DEFs of both
levels equal release 1.2's byte for byte. The before column of every table below is that build,
timed by the same scripts.

Constraints at 6.154 ns
~~~~~~~~~~~~~~~~~~~~~~~

The uncertainty (0.22 ns setup, 0.05 ns hold), the 5% derates, the drivers and loads, the 40 ns
reference and scan clocks and the absolute port budgets of the top stay as they are. Only the
figures below follow the period.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - 7.273 ns
     - 6.154 ns
     - Rule kept
   * - partition data ports, outside
     - 4.364
     - 3.692
     - 60% of the period
   * - partition rst_n (and scan_en, test_mode in the layout constraints), outside
     - 2.909
     - 2.462
     - 40% of the period
   * - top scan_en in the layout constraints, outside
     - 2.909
     - 2.462
     - 40% of the period
   * - top scan ports of the core chains in func and layout constraints, outside
     - 2.909
     - 2.462
     - 40% of the period
   * - bound on the resets, LOCK and the register port crossing
     - 7.000
     - 5.881
     - 0.273 ns under one period

The partition's ports meet a register on both sides with one repeater stage of the top beside the
pin, so both sides of each budget shrink with the period and we kept the shares. The partition's
timing views describe its internal delays, which do not depend on the period, so release 1.2's
views can stand in at the top as far as the trial partition's internal paths match them. The
shift-mode constraints are not used by the layout and were not rewritten.

Results
-------

.. list-table:: Both levels, slow corner, functional mode (est.)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Partition 7.273
     - Partition 6.154
     - Top 7.273
     - Top 6.154, A
     - Top 6.154, B
   * - synthesized cells
     - 15,975
     - 16,155
     - 13,331
     - 13,369
     - 13,369
   * - worst slack, placed, ideal clocks (ns)
     - +0.202
     - +0.046
     - +0.811
     - -0.342
     - -0.332
   * - worst slack, clock tree (ns)
     - +0.809
     - +0.473
     - +0.478
     - +0.248
     - +0.041
   * - worst slack, routed, the flow's extraction (ns)
     - +0.751
     - +0.380
     - +0.704
     - +0.308
     - +0.094
   * - sign-off setup slack, run r19 (ns)
     - +0.607
     -
     - +0.629
     -
     -
   * - worst hold slack, routed, fast corner (ns)
     - +0.084
     - +0.093
     - +0.071
     - +0.073
     - +0.073
   * - partition clock insertion, clk pin to flops, slow (ns)
     - 1.553
     - 1.241
     - 1.553
     - 1.553
     - 1.241
   * - design area, routed (um2)
     - 711,329
     - 714,210
     - 5,000,606
     - 5,007,582
     - 5,008,631
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
     - 0

On the release, sign-off's own extraction read the partition 0.144 ns and the top 0.075 ns worse
than the flow's extraction does. With the same differences the trial partition would sign off at
about +0.24 ns, build A at +0.23 ns and build B at +0.02 ns (est.). The flow's placement runs only
the electrical repair, and timing repair comes after the clock tree, which is why the placed
figures are the lowest.

The partition's insertion is the maximum clock tree path of its slow view at the middle slew: for
release 1.2's views 1.553 ns, and for the trial partition's 1.241 ns. The release's view script on
the trial build of release 1.2's own partition gives 1.503 ns, so the view scripts differ by
0.05 ns and the trial partition's tree is about 0.26 ns shorter than the release's. Its flops see
the clock at about 1.3 ns against 1.6 ns in the release. The tree builder, which spends skew on
timing, built the trial partition's tree with latencies of 0.31 to 1.25 ns at the clock tree step,
against 0.50 to 1.54 ns for the release, with the same 2,864 sinks.

Worst path of each class
------------------------

The table gives the routed figures with the flow's extraction at the slow corner, and in brackets
the placed figure with ideal clocks. "Cells" counts the cells between the start and the end. The
reports are ``<stage>_classes.rpt`` in each level's reports folder, with the full paths beside them:

::

   # rhc_stripe at 6_final, scene slow, the flow's extraction
   bank SRAM read | 0.555 | g_bank[2].u_bank.u_sram.u_macro/A_DOUT[62] | g_bank[2].u_bank.capture_data[62]$_DFF_P_/D | 1 | 0.729/1.201 | 6.175 | ...
   stencil lanes | 0.380 | g_bank[2].u_bank.capture_data[17]$_DFF_P_/Q | u_stencil.g_lane[1].u_lane.vertical_q[14]$_DFF_P_/D | 20 | 1.321/1.171 | 1.664 | ...
   # rhc_top at 6_final, scene slow, the flow's extraction
   shot buffer SRAM read | 0.308 | u_shot_buffer.g_macro[2].u_sram.u_macro/A_DOUT[0] | u_shot_buffer.g_macro[2].capture[0]$_DFF_P_/D | 2 | 1.497/2.102 | 7.040 | ...
   shot_out_ready, 2.9 ns in | 0.313 | shot_out_ready | u_out_queue.count[5]$_DFF_PP0_/D | 12 | port/2.001 | 5.130 | ...
   lead of core_clk_out_west, slow | 0.992 | port arrival 1.234 | registers' mean 2.226 | 66 registers | | |
   # rhc_top at 6_final, scene slow, the flow's extraction (build B)
   word store into the output register | 0.094 | u_dose_scale.word_release_pointer[0]$_DFFE_PP0P_/Q | u_out_queue.shot_out_data[7]$_DFFE_PP_/D | 15 | 2.025/1.827 | 2.489 | ...
   lead of core_clk_out, slow | 1.185 | port arrival 0.768 | registers' mean 1.952 | 104 registers | | |

.. list-table:: Partition (est.)
   :header-rows: 1
   :widths: 17 10 10 29 7 27

   * - Class
     - 7.273
     - 6.154
     - Worst path
     - Cells
     - Main delays
   * - bank SRAM read
     - +1.618
     - +0.555 (+0.046)
     - bank 2 A_DOUT[62] to capture_data[62]
     - 1
     - A_CLK to A_DOUT 5.446, buffer 0.132; macro clock 0.729, capture clock 1.201
   * - SRAM address and enable
     - +0.945
     - +0.707 (+0.919)
     - cmd_col_q[0] to bank 2 A_ADDR[3]
     - 16
     - two inv_1 repeaters 0.725 and 0.628; launch clock 1.253, macro clock 0.660
   * - SRAM write data and mask
     - +1.193
     - +0.893 (+0.843)
     - u_stencil.step_running to bank 2 A_DIN[8]
     - 10
     - o21ai_1 0.930
   * - forwarding into the cell values
     - +1.177
     - +0.468 (+0.924)
     - bank 2 newer_lane[0] to u_shot_unit.cell_value[1][11]
     - 11
     - nor2b_1 0.958, nand4_1 0.516
   * - deposit add into the bank history
     - +1.076
     - +0.679 (+0.734)
     - u_shot_unit.forward_deposit_cell[0] to bank 0 newer_data[13]
     - 23
     - nand3_1 0.722
   * - partial sum, row products
     - +0.868
     - +0.543 (+0.258)
     - forward_column_weight[1][1] to row_sum[0][20]
     - 32
     - even, 0.22 to 0.28 a cell
   * - partial sum, final
     - +0.838
     - +0.611 (+0.351)
     - product_row_weight[1][1] to sum_value[25]
     - 26
     - even, 0.24 to 0.28 a cell
   * - stencil lanes
     - +0.751
     - +0.380 (+0.169)
     - bank 2 capture_data[17] to g_lane[1] vertical_q[14]
     - 20
     - a21oi_1 0.629, buf_2 0.510
   * - stencil line buffers
     - +2.143
     - +1.341 (+1.952)
     - token_capture[10] to the enable of line 7's clock gate
     - 5
     - nand3b_1 0.992, inv_1 0.973
   * - partition inputs
     - +1.407
     - +0.639 (+0.896)
     - rst_n to u_stencil.diffusion[6] reset
     - 13
     - reset buffer tree
   * - partition outputs
     - +1.164
     - +1.196 (+1.250)
     - edge_hi_out_data[2] register to its port
     - 1
     - output buffer 0.407

.. list-table:: Top, build A (release 1.2's partition views) and build B (est.)
   :header-rows: 1
   :widths: 16 9 11 9 26 6 23

   * - Class
     - 7.273
     - 6.154, A
     - 6.154, B
     - Worst path in A
     - Cells
     - Main delays
   * - shot buffer SRAM read
     - +1.341
     - +0.308 (-0.342)
     - +0.374
     - macro 2 A_DOUT[0] to capture[0]
     - 2
     - A_CLK to A_DOUT 5.543, buffers 0.156 and 0.257; macro clock 1.497, capture clock 2.102
   * - shot buffer SRAM address and enable
     - +1.004
     - +0.893 (+0.793)
     - +0.298
     - read_pointer[2] to macro 1 A_MEN
     - 19
     - launch clock 2.306, macro clock 1.351
   * - dispatch
     - +0.903
     - +0.488 (+0.541)
     - +0.520
     - u_regs.heat_gain[3] to candidate_heat_low[23]
     - 25
     - heat multiply, a221oi_1 0.329
   * - partial sum
     - +0.946
     - +0.593 (+0.534)
     - +0.911
     - partial_valid_q[0] to sum_q[25]
     - 23
     - xnor2_1 0.382
   * - table and interpolation
     - +0.743
     - +0.341 (+0.475)
     - +0.472
     - fraction_11[1] to interpolation_12[26]
     - 27
     - even, 0.24 to 0.31 a cell
   * - dose multiply
     - +0.704
     - +0.360 (+0.425)
     - +0.559
     - factor_13[2] to dose_low_14[21]
     - 24
     - nor2_1 0.360, a21oi_1 0.353
   * - word store
     - +2.132
     - +1.431 (+1.512)
     - +0.982
     - u_dispatch.state[1] to a word's clock gate
     - 11
     - nor2_1 0.736
   * - stripe links
     - +3.261
     - +2.474 (+2.382)
     - +2.084
     - u_regs.diffusion[3] to the link's clock gate
     - 4
     - buffer 0.727
   * - into the partitions
     - +1.677
     - +0.709 (+1.216)
     - +0.816
     - core reset synchronizer to u_stripe1/rst_n
     - 18
     - reset buffer tree
   * - shot input, 3.3 ns in
     - +1.813
     - +0.587 (+0.817)
     - +0.612
     - shot_in_valid to shot_in_ready's register
     - 5
     - nand2_1 0.631
   * - shot_in_ready, 3.3 ns out
     - +1.490
     - +0.909 (+1.074)
     - +1.278
     - its register to the port
     - 1
     - output buffer 0.629
   * - corrected output, 2.9 ns out
     - +2.216
     - +1.912 (+1.908)
     - +1.707
     - shot_out_data[38] register to the port
     - 1
     - output buffer 0.359
   * - shot_out_ready, 2.9 ns in
     - +0.833
     - +0.313 (+0.478)
     - +0.363
     - shot_out_ready to u_out_queue.count[5]
     - 12
     - nand2b_2 0.320
   * - register port, 20 ns
     - +17.821
     - +17.423 (+17.573)
     - +17.323
     - reg_req to hold_wdata[7]
     - 8
     - or4_1 0.473
   * - word store into the output register
     - +1.146
     - +0.634 (+0.745)
     - +0.094
     - in B: u_dose_scale.word_release_pointer[0] to u_out_queue.shot_out_data[7]
     - 15
     - and4_1 1.013, and4_1 0.519; launch clock 2.025, capture clock 1.827

Port budgets count from the mean clock arrival at the interface's registers (2.1 to 2.3 ns at the
slow corner). The absolute budgets leave 2.63 ns inside for the shot input and 3.03 ns for the
corrected output, against 3.75 and 4.15 ns at the release. The port classes keep +0.31 ns or more
in both builds.

The top's classes moved by up to 0.6 ns between builds A and B, which differ only in the
partition views and hence in the top's tree. Build B's worst path reads a 64-bit word out of the
19-entry word store: the release pointer is decoded into 19 selects, and two and4_1 cells of that
decode take 1.53 ns while the path also loses 0.2 ns of skew. In build A the same class keeps
+0.634 ns.

SRAM reads
~~~~~~~~~~

The macro's clock-to-output is 5.45 to 5.54 ns at the slow corner with the late derate. With ideal
clocks the partition's read meets by 0.046 ns and the shot buffer's misses by 0.342 ns (0.332 in
build B) at placement. The specification's read budget gives the same answer: 6.154 ns less
0.220, 5.400, 0.270, 0.030, 0.350 and 0.100 ns leaves -0.216 ns.

The tree builder spends skew on timing, and it clocks the macros early: the bank macros 0.47 ns
and the shot buffer's 0.61 ns (0.63 ns in build B) before their capture flops, which sit behind
the capture clock gates. That skew closes both reads (+0.555 ns, and +0.308 and +0.374 ns at the
top). The address and enable paths pay for it and keep +0.707 ns in the partition and +0.893 and
+0.298 ns at the top.

Nothing in the flow holds that skew. A rebuild whose tree gave the shot buffer's macros less than
about 0.30 ns of it would fail the read. At the top the worst bit also crosses buffers (0.41 ns in
build A, 0.34 ns in build B), because its capture flop sits far along the 784 um capture strip
from its A_DOUT pin.

Forwarded clocks
~~~~~~~~~~~~~~~~

The leads do not depend on the period, and their targets stay. Each lead is the mean arrival at
the interface's registers less the arrival at the pin, so it follows the depth of the top's tree,
which the top balances against the partitions' insertion.

.. list-table:: Leads (ns, est.)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Lead
     - Tree, 7.273
     - Tree, A
     - Tree, B
     - Routed, 7.273
     - Routed, A
     - Routed, B
   * - core_clk_out, slow (interface 1.37 +- 0.03)
     - 1.180
     - 1.206
     - 0.989
     - 1.349
     - 1.366
     - 1.185
   * - core_clk_out_west, slow (interface 0.96 +- 0.03)
     - 0.515
     - 0.529
     - 0.473
     - 0.973
     - 0.992
     - 0.935
   * - core_clk_out, fast (interface 0.58 +- 0.03)
     - 0.456
     - 0.479
     - 0.367
     - 0.555
     - 0.558
     - 0.485
   * - core_clk_out_west, fast (interface 0.40 +- 0.03)
     - 0.092
     - 0.082
     - 0.025
     - 0.410
     - 0.404
     - 0.367
   * - mean arrival at the corrected output's registers, slow
     - 2.190
     - 2.214
     - 2.013
     - 2.116
     - 2.122
     - 1.952

The clock tree step aims at 1.19 and 0.52 ns with placement parasitics. On the release, sign-off's
extraction read 1.354 and 0.968 ns at the slow corner and 0.555 and 0.414 ns at the fast one (run
r19), within 0.005 ns of the flow's extraction.

- In build A the flow sized the lines as for the release, with a port buffer sg13g2_buf_16 in
  place of sg13g2_buf_8 on core_clk_out. The west lead comes to about 0.987 ns on sign-off's
  extraction, inside the tolerance by 0.003 ns (est.).
- In build B the trial partition's 0.31 ns shorter insertion brings the top's registers about
  0.2 ns earlier. The fastest of core_clk_out's eight line choices gives 0.991 ns at the clock tree
  against its target of 1.19, and the routed lead of 1.185 ns misses the interface's 1.37 ns by
  about 0.15 ns beyond the tolerance (est.). At the fast corner it misses by about 0.07 ns. The
  west lead sits at the tolerance's lower edge, 0.005 ns inside it at the slow corner (0.935 ns)
  and 0.003 ns outside at the fast one (0.367 ns).

The typical leads were not measured.

Changes for the speed grade
---------------------------

Every functional class meets at 6.154 ns in both builds of the trial, so no RTL stage is needed
for timing alone. The flow's sizing closed them, and the area that it spent is the trial's over
the release's, by unit (``make trial-area-LEVEL``, routed netlists, standard cells only):

.. list-table:: Standard-cell area by unit (um2, est.)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - 7.273
     - 6.154, A
     - Change, A
     - Change, B
   * - partition: stencil lanes
     - 98,466.6
     - 101,174.8
     - +2,708.2
     -
   * - partition: line buffers
     - 74,919.9
     - 75,467.9
     - +547.9
     -
   * - partition: shot unit
     - 77,461.9
     - 77,814.5
     - +352.6
     -
   * - partition: bank
     - 48,768.7
     - 48,948.2
     - +179.6
     -
   * - partition: stencil other
     - 21,144.3
     - 21,280.3
     - +136.0
     -
   * - partition: clock tree, ports and other
     - 17,688.6
     - 16,685.2
     - -1,003.4
     -
   * - partition total
     - 338,450.0
     - 341,370.9
     - +2,920.9
     -
   * - top: dose scale
     - 179,070.9
     - 181,177.3
     - +2,106.4
     - +2,768.6
   * - top: shot buffer
     - 63,720.8
     - 65,671.4
     - +1,950.6
     - +1,829.0
   * - top: dispatch
     - 28,822.1
     - 29,703.0
     - +880.9
     - +735.7
   * - top: output queue
     - 71,573.9
     - 72,317.3
     - +743.5
     - +1,657.9
   * - top: clock tree
     - 16,133.6
     - 16,690.7
     - +557.0
     - -23.6
   * - top: links, registers, cells at the partition and PLL pins, ports and other
     - 70,285.5
     - 71,090.1
     - +804.6
     - +1,386.9
   * - top total
     - 429,606.8
     - 436,649.7
     - +7,042.9
     - +8,354.7

The changes below would hold the trial's margins in a rebuild, and close the forwarded clock lead
that build B misses. None of them was tried.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Class
     - Change
     - Kind
     - Cell area (um2, est.)
   * - forwarded clocks' leads
     - Keep the top's registers at the arrival that the interface's leads assume, with a fixed
       delay of about 0.2 ns between the scan mux and the core tree's root, behind the forwarded
       clocks' taps, for example two sg13g2_buf_16. The lines are then sized as now. The other way
       is to restate the leads in the interface specification, which the neighbours build to.
     - clock tree
     - about 91
   * - shot buffer SRAM read
     - Hold the macros' early clock as a tree target, at least 0.35 ns ahead of the capture flops,
       and keep each capture flop within reach of its own A_DOUT pin instead of anywhere on the
       strip, which removes the 0.34 to 0.41 ns of buffers on the worst bit.
     - useful skew, placement
     - 0
   * - bank SRAM read
     - The same tree target, at least 0.1 ns. The class meets by 0.046 ns with no skew.
     - useful skew
     - 0
   * - word store into the output register
     - Drive each of the 19 decoded selects of the release pointer with its own buffer (19
       sg13g2_buf_8), or keep the release pointer one-hot (14 more scan flops, no decode).
     - sizing, or RTL
     - about 450, or about 890
   * - SRAM address and enable
     - None. The classes keep +0.707 ns in the partition and +0.298 ns or more at the top after
       paying the skew.
     -
     - 0
   * - deposit add with forwarding, stencil lanes, dispatch and partial sums, dose scale, shot
       buffer, ports
     - None. Sizing already spent in the trial (table above). The stencil lanes are the
       partition's worst class (+0.380, about +0.24 on sign-off's extraction).
     - sizing
     - as above
   * - scan_en in the layout constraints
     - Time scan_en to the partitions in the layout with a two-cycle setup, because it changes
       only between shift and capture. The top's layout constraints give it 40% of the period from
       the mean arrival of the top's flops, while the partitions' clock pins see the clock 1.2 to
       1.55 ns earlier than their flops. The path missed in build A by 0.416 ns at the clock tree
       and 0.025 ns routed. Sign-off holds scan_en constant in both modes, so this path is timed
       only in the layout.
     - constraint exception
     - 0

What failed or went unchecked
-----------------------------

- Sign-off did not run on the trial. Every figure is the flow's, with placement parasitics or its
  own extraction, and is an estimate.
- Build A of the top stands on release 1.2's partition views. Build B stands on the trial
  partition's views from the flow's extraction, not from sign-off's as the release's views are.
- Build B misses core_clk_out's lead by about 0.15 ns at the slow corner and 0.07 ns at the fast
  one beyond the interface's tolerance (est.).
- The forwarded clocks' leads were measured at the slow and fast corners with the flow's
  extraction, not at the typical corner.
- The layout's scan_en path at the top missed in build A (-0.025 ns routed, -0.416 ns at the clock
  tree) and met in build B (+0.150 ns routed, -0.063 ns at the clock tree).
- Hold was repaired by the flow and met at the fast corner (+0.093 ns in the partition, +0.073 ns
  in both builds of the top), with no further check.
- Build B was built once, and the lock, bench and equivalence were not run on the trial's
  netlists, which come from the release's RTL and synthesis script.

The trial ran at commit 409f61a. Its files (``flow/trial/``, ``scripts/trial_constraints.py`` and
``tools/trial.mk``) left the tree with release 1.3, whose own constraints and flow build the grade;
its class report is ``flow/path_classes.tcl`` and its area table ``scripts/unit_area.py``.
