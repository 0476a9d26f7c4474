Parasitics agreement between the flow and sign-off
==================================================

Run r40 brings the flow's parasitics into line with sign-off's extraction and lays the partition
out again without the 0.3 ns setup margin that run r36 had given it. The fit uses release 1.4's
routed layouts and sign-off's own extraction of them (run r38). All timing in this record is in
functional mode, at the slow corner for setup and the fast corner for hold, and every layout ran at
4 threads.

Cause
-----

The partition's last setup repair is at global route, on global-route estimates. The tree step and
its repair use placement estimates, and the flow's final report reads its own extraction. All three
took their wire values from the platform's ``setRC.tcl``:

- Placement estimates: one signal value, 2.07 ohm/um and 0.173 fF/um.
- Global-route estimates: a value per layer, with Metal2 at 2.54 ohm/um (against 0.44 in sign-off's
  extraction) and Metal5 at 0.086 fF/um (against 0.159), and vias at 2 ohms a cut.
- The flow's extraction: the kit's rules file, as sign-off uses, but the via command of the platform's
  file also sets each cut layer's resistance in the database, so the extraction took 2 ohms a cut
  where sign-off sets 20 (22 for contacts, 4 for TopVia1). Its SPEF was read unscaled at both corners.

Sign-off extracts once and writes the corners by the SPEF's capacitance unit alone: 1.12 pF at the
slow corner, 1 at the typical and 0.88 at the fast one, with the same resistances. Net by net on
release 1.4's partition, the flow's extraction came within 2.6% of sign-off's typical capacitance,
but its resistance was 4.2 times lower, almost all of it in the vias.

On the same layout, the global-route estimate read the worst path (``capture_data[32]`` into a stencil
lane, +0.100 ns at sign-off) at +0.646 ns, and the path from ``newer_lane[0]`` through the NOR2B X1
into 80 fF (+0.160 ns) at +0.946 ns. The repair never saw either as critical. The final report's +0.32
ns against sign-off's +0.10 is the missing 12% and the vias.

Fit
---

``scripts/fit_layer_rc.py`` reads each routed net's length per layer and its cuts per cut layer from a
DEF, and its total capacitance and resistor sum from sign-off's SPEF of the same layout. A
least-squares fit over all nets gives each layer's resistance and capacitance per micron and each
cut's resistance. The placement estimate's two values are fitted by scaling the platform's until a
placement estimate of the same layout matches sign-off's nets. The fit fails where the SPEF is not an
extraction of the DEF, which it was seen to do on the top's SPEF against the partition's DEF.

The run that generated ``flow/layer_rc.tcl``, where ``$S`` is run r38's sign-off folder, which holds
each level's exported DEF (DEFs ``6e487cba`` and ``972ce41a``) and SPEFs::

   scripts/fit_layer_rc.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
     --level $S/rhc_stripe/layout/final.def $S/rhc_stripe/parasitics/typ_1p20V_25C.spef Metal2,Metal3,Metal4,Metal5,vias \
     --level $S/rhc_top/layout/final.def $S/rhc_top/parasitics/typ_1p20V_25C.spef TopMetal1,TopVia1 \
     --corner slow $S/rhc_stripe/parasitics/slow_1p08V_125C.spef --corner typ ... --corner fast ... \
     --scale-corner slow --estimate stripe_placement.spef $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
     --generated-by "..." --out flow/layer_rc.tcl

   rhc_stripe: 20225 nets, capacitance error rms 36.9% sum +1.35%, resistance error rms 0.4% sum +0.00%
   rhc_top: 19785 nets, capacitance error rms 35.3% sum +3.19%, resistance error rms 0.5% sum +0.01%
   corner slow: capacitance x1.1200, resistance x1.0000
   corner fast: capacitance x0.8800, resistance x1.0000
   placement estimate, signal: 18638 nets, capacitance x0.966, resistance x0.650

``stripe_placement.spef`` is a placement estimate of release 1.4's partition DEF with the platform's
values, written by ``scripts/estimate_parasitics.tcl`` in the place-and-route tool. Metal1 carries no
signal wire at either level and is not set. Resistance fits to 0.4% per net. Capacitance fits the sum
to 1.4% but a single net only to 37%, because a wire's neighbours are not in the model.

.. list-table:: Values per micron, typical scale (the flow takes capacitance x1.12)
   :header-rows: 1

   * - Layer
     - Platform, ohm / fF
     - Fitted, ohm / fF
     - Top's own fit, ohm / fF
   * - Metal2
     - 2.535 / 0.169
     - 0.443 / 0.124
     - 0.441 / 0.135
   * - Metal3
     - 1.543 / 0.183
     - 0.444 / 0.178
     - 0.443 / 0.196
   * - Metal4
     - 0.631 / 0.166
     - 0.435 / 0.150
     - 0.437 / 0.158
   * - Metal5
     - 0.684 / 0.086
     - 0.442 / 0.159
     - 0.442 / 0.145
   * - TopMetal1
     - none
     - 0.011 / 0.100 (top)
     - 0.011 / 0.100
   * - Via1 to Via4, TopVia1 (ohm a cut)
     - 2.0, 0.4
     - 20.0, 4.0
     - 20.0, 4.0
   * - placement, signal
     - 2.073 / 0.173
     - 1.348 / 0.167
     -
   * - placement, clock
     - 2.486 / 0.145
     - 2.280 / 0.119
     -

Metal2 to Metal5 come from the partition and TopMetal1 and TopVia1 from the top, so both levels source
the same file. The top's own fit of Metal2 to Metal5 is within 10% of the partition's.

The file gives one set of values, at the slow corner's scale. Values given per corner with
``set_layer_rc -corner`` made the global-route estimate read a two-pin net of 5 um (``_10424_``) at
2.8 fF, against 0.73 fF at sign-off and 0.97 fF with the same values given for all corners, and any
value given per corner did so, ``set_wire_rc -corner`` too. The fast corner therefore estimates its
wires 27% heavy. On release 1.4's layout that reads hold at the fast corner 0.010 ns optimistic on
average at global route, against 0.005 with the platform's values (95th percentile 0.049 against
0.031), inside the hold margin of 0.1 ns. The factor for each corner stays in the file for the
scripts that read the flow's extraction.

``flow/common.mk`` names the file by ``LAYER_PARASITICS_FILE``, the variable through which the flow's
load step sources layer values (it reads no ``SET_RC_TCL``), and names the kit's rules file as
``RCX_RULES``. The flow's extraction then takes 20 ohms a cut as sign-off does.

Paths before and after
----------------------

``flow/path_classes.tcl`` now takes the parasitics by choice and can time the paths of another run
again. Each class's worst path at sign-off on release 1.4's layout was timed on the same layout with
the platform's values (before) and with the fitted ones (after): the placement estimate that the tree
step repairs on, the global-route estimate of the last repair, and the flow's extraction. The script
reads sign-off's SPEFs to within 0.001 ns of sign-off's own report, except the output ports, which it
reads 0.10 ns lower for setup.

.. list-table:: Slack (ns) of the same path on release 1.4's partition; hold at the fast corner
   :header-rows: 1

   * - Path class
     - Sign-off
     - Before, tree
     - Before, global route
     - Before, extraction
     - After, tree
     - After, global route
     - After, extraction
   * - scan enable, layout constraints
     - +0.802
     - +0.783
     - +0.976
     - +0.919
     - +0.737
     - +0.786
     - +0.786
   * - bank SRAM read
     - +0.596
     - +0.575
     - +0.595
     - +0.589
     - +0.619
     - +0.657
     - +0.601
   * - SRAM address and enable
     - +0.882
     - +0.551
     - +0.864
     - +1.018
     - +0.388
     - +0.489
     - +0.829
   * - SRAM write data and mask
     - +0.570
     - +1.214
     - +1.686
     - +0.894
     - +0.945
     - +0.563
     - +0.537
   * - forwarding into the cell values
     - +0.160
     - +0.569
     - +0.946
     - +0.501
     - +0.323
     - -0.086
     - +0.154
   * - deposit add into the bank history
     - +0.786
     - +0.954
     - +0.996
     - +0.842
     - +0.851
     - +0.836
     - +0.734
   * - shot unit access stage
     - +1.970
     - +1.897
     - +2.234
     - +2.140
     - +1.767
     - +1.921
     - +1.957
   * - partial sum, row products
     - +0.680
     - +0.577
     - +0.733
     - +0.714
     - +0.481
     - +0.528
     - +0.619
   * - partial sum, final
     - +0.688
     - +0.586
     - +0.642
     - +0.698
     - +0.536
     - +0.631
     - +0.621
   * - stencil lanes
     - +0.100
     - -0.085
     - +0.646
     - +0.322
     - -0.244
     - -0.389
     - +0.044
   * - stencil line buffers
     - +1.271
     - +1.506
     - +1.464
     - +1.411
     - +1.336
     - +1.311
     - +1.225
   * - clock gate enables
     - +0.926
     - +0.992
     - +0.948
     - +0.987
     - +0.915
     - +0.887
     - +0.920
   * - partition inputs
     - +0.926
     - +0.992
     - +0.948
     - +0.987
     - +0.915
     - +0.887
     - +0.920
   * - partition outputs
     - +1.107
     - +1.082
     - +1.298
     - +1.164
     - +0.983
     - +0.981
     - +1.102
   * - hold, SRAM address and enable
     - +0.142
     - +0.165
     - +0.139
     - +0.152
     - +0.186
     - +0.184
     - +0.145
   * - hold, SRAM write data and mask
     - +0.123
     - +0.160
     - +0.196
     - +0.142
     - +0.193
     - +0.168
     - +0.125
   * - hold, partition inputs
     - +0.086
     - +0.115
     - +0.117
     - +0.090
     - +0.117
     - +0.094
     - +0.085
   * - hold, partition outputs
     - +0.121
     - +0.152
     - +0.129
     - +0.131
     - +0.132
     - +0.125
     - +0.124

Over all 547 endpoints with less than 1 ns of setup slack at sign-off (estimate minus sign-off, ns):

.. list-table::
   :header-rows: 1

   * - Source
     - Mean
     - Std. dev.
     - 95th percentile
     - Largest
     - Worst slack
   * - before, tree
     - +0.032
     - 0.189
     - +0.488
     - +0.738
     - -0.085
   * - before, global route
     - +0.100
     - 0.228
     - +0.589
     - +1.137
     - +0.580
   * - before, extraction
     - +0.051
     - 0.103
     - +0.294
     - +0.361
     - +0.322
   * - after, tree
     - -0.003
     - 0.151
     - +0.327
     - +0.548
     - -0.244
   * - after, global route
     - -0.022
     - 0.111
     - +0.071
     - +0.264
     - -0.389
   * - after, extraction
     - -0.025
     - 0.034
     - +0.006
     - +0.023
     - +0.044

The flow's extraction now agrees with sign-off to 0.03 ns. The global-route estimate is unbiased over
the endpoints but still scatters by 0.11 ns. Its largest optimism is on the forwarding paths into
``u_shot_unit.cell_value`` and on some SRAM data inputs (up to +0.26 ns), whose sign-off slack is
above +0.4 ns. Its pessimism is on the long Metal5 runs of the stencil lanes, where the global routes
are 20 to 33% heavier than the detailed ones (``net5759``: 164.5 fF against 137.4 at sign-off). Since
the 95th percentile of optimism is 0.07 ns and the repair itself leaves the worst path well above its
target, the margin is set to 0.

New partition layout
--------------------

With the fitted values and ``SETUP_SLACK_MARGIN = 0.0``, ``make layout-final-rhc_stripe`` built the
partition twice from its floorplan. The outline is unchanged (die 1,620.48 x 650.16 um, from the same
netlist), and so are the 21 spare groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r36)
     - Build 1
     - Build 2
   * - post-tree repair, final WNS (ns)
     - 0.562
     - 0.266
     - 0.266
   * - global-route repair, final WNS (ns)
     - 0.580
     - 0.378
     - 0.409
   * - flow's extraction, worst setup (ns)
     - +0.322
     - +0.400
     - +0.447
   * - sign-off's extraction, worst setup (ns)
     - +0.100
     - +0.463
     - +0.509
   * - sign-off's extraction, worst hold, fast (ns)
     - +0.086
     - +0.076
     - +0.069
   * - design area (um2)
     - 720,588
     - 719,782
     - 720,026

Build 1 failed sign-off's electrical check: ``clkbuf_leaf_2_clk`` drove 9 pins against the fanout
limit of 8. The tree builder had left that leaf at 7 loads, two tree buffers and five clock gates, and
the SRAM clock move behind the tree then added the A_CLK pins of banks 0 and 2. Release 1.4's tree
had left it at 6. The top already moves such pins to a copy of the leaf's buffer before global
routing. ``flow/sram_clock_leaves.tcl`` now does the same for the partition, from its global-route
hook::

   SRAM clock leaf: 2 macro pins of clknet_leaf_2_clk moved to clkbuf_leaf_2_clk_sram

Build 2 is the result of this run, DEF ``2b776efe``. Built once more from the committed settings,
whose comments had changed, it gave the same DEF. On it, over the 482 endpoints under 1 ns, the
global-route estimate is off by +0.008 ns on average (95th percentile +0.106) and the flow's
extraction by -0.021 ns (95th percentile +0.006). At the fast corner the global-route estimate reads
hold 0.010 ns optimistic on average over 4,194 endpoints under 0.3 ns (95th percentile +0.044).

Worst paths by class
--------------------

The class table times each layout with sign-off's own SPEFs of it (release 1.3: run r32's layout,
rebuilt in run r38; release 1.4: run r36's; new: build 2, with sign-off's extraction for its views).
The endpoint is the new layout's.

.. list-table:: Worst slack by class (ns), setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
     - New
     - Endpoint (new)
   * - scan enable, layout constraints
     - +0.613
     - +0.802
     - +1.156
     - ``u_stencil.u_datapath_gate.u_cell``
   * - bank SRAM read
     - +0.528
     - +0.596
     - +0.605
     - ``g_bank[0].u_bank.capture_data[47]$_DFF_P_``
   * - SRAM address and enable
     - +0.478
     - +0.882
     - +0.798
     - ``g_bank[3].u_bank.u_sram.u_macro``
   * - SRAM write data and mask
     - +0.539
     - +0.570
     - +0.585
     - ``g_bank[0].u_bank.u_sram.u_macro``
   * - forwarding into the cell values
     - +0.325
     - +0.160
     - +0.536
     - ``u_shot_unit.cell_value[2][8]$_SDFF_PP0_``
   * - deposit add into the bank history
     - +0.554
     - +0.786
     - +0.926
     - ``g_bank[3].u_bank.newer_data[13]$_DFF_P_``
   * - shot unit access stage
     - +2.214
     - +1.970
     - +2.018
     - ``u_shot_unit.access_read_address[3][1]$_SDFF_PP0_``
   * - partial sum, row products
     - +0.493
     - +0.680
     - +0.509
     - ``u_shot_unit.row_sum[0][20]$_DFF_P_``
   * - partial sum, final
     - +0.606
     - +0.688
     - +0.569
     - ``u_shot_unit.sum_value[21]$_DFF_PN0_``
   * - stencil lanes
     - +0.175
     - +0.100
     - +0.536
     - ``u_stencil.g_lane[2].u_lane.scaled_high_q[22]$_DFF_P_``
   * - stencil line buffers
     - +1.165
     - +1.271
     - +1.502
     - ``u_stencil.g_line[0].u_gate.u_cell``
   * - clock gate enables
     - +0.969
     - +0.926
     - +0.707
     - ``u_edge_lo_gate.u_cell``
   * - partition inputs
     - +0.507
     - +0.926
     - +0.707
     - ``u_edge_lo_gate.u_cell``
   * - partition outputs
     - +1.047
     - +1.107
     - +0.945
     - ``step_done``
   * - hold, SRAM address and enable
     - +0.090
     - +0.142
     - +0.129
     - ``g_bank[1].u_bank.u_sram.u_macro``
   * - hold, SRAM write data and mask
     - +0.104
     - +0.123
     - +0.069
     - ``g_bank[1].u_bank.u_sram.u_macro``
   * - hold, partition inputs
     - +0.102
     - +0.086
     - +0.084
     - ``edge_hi_in_data_q[3]$_DFF_P_``
   * - hold, partition outputs
     - +0.083
     - +0.121
     - +0.112
     - ``sum_value[9]``

In releases 1.3 and 1.4 the worst setup path is a stencil lane fed from a bank's read capture
(``capture_data[32]`` of bank 2 into ``g_lane[2]``'s vertical sum), and the second is the forwarding
of a pending deposit into the shot unit's cell values. From release 1.3 to 1.4 those two lost 0.075
and 0.165 ns while most other classes gained:

- The spare groups' flops joined the tree and the outline gained two rows. The clock reaches the
  launching registers 0.15 to 0.20 ns later and the capturing ones 0.09 to 0.15 ns later, so each of
  the two paths lost about 0.06 ns to skew (launch 1.393 to 1.546 ns and capture 1.284 to 1.376 ns on
  the stencil lane).
- The 0.3 ns margin made the repair work harder everywhere. The SRAM address, deposit and partial
  sum paths gained 0.08 to 0.40 ns, and the stencil lane's data path 0.12 ns.
- The platform's values hid the forwarding path. The global-route estimate read it at +0.946 ns, so
  the repair left the NOR2B X1 that drives 80 fF of ``newer_lane[0]``, and its data path was 0.20 ns
  slower than release 1.3's worst forwarding path.

The new layout keeps the spares and the outline, so its clock arrives as late as release 1.4's
(launch 1.521 ns and capture 1.378 ns on the worst stencil lane). Its gain is in the data paths,
which the repair now sees at their sign-off weight: the worst stencil lane takes 5.016 ns against
5.211, and the worst forwarding path 4.926 ns against 5.248. The partial sum classes and the clock
gate enables gave back 0.12 to 0.22 ns that the margin had bought them. The worst class is now the
partial sum's row products, at +0.509 ns.

Sign-off of build 2
-------------------

``signoff run signoff/rhc_stripe.toml -j 4`` on build 2 passes every check of the design. It fails
only ``record``, whose recorded setup figure is release 1.4's and which a run with ``--record`` would
take up; that run was not made. Its summary::

   PASS  electrical   19 of 19 items passed, 1029 s
   PASS  slack        42 of 42 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1863 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.50915, recorded as 0.099328 (within 0.123)
   figures: ... cell_area_um2=3.473e+05 wire_length_um=1.3011e+06 power_mw=16.172 period_ns=6.154
            setup_slack_ns=0.50915 hold_slack_ns=0.06878 ...
   SIGNOFF FAIL rhc_stripe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Partition against release 1.4 (run r38)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Run r40, build 2
   * - setup, func, slow / typical / fast (ns)
     - +0.099 / +1.450 / +1.742
     - +0.509 / +1.330 / +1.674
   * - hold, func, slow / typical / fast (ns)
     - +0.321 / +0.172 / +0.086
     - +0.291 / +0.153 / +0.069
   * - hold, shift, fast (ns)
     - +0.086
     - +0.084
   * - power, typical workload (mW)
     - 16.199
     - 16.172
   * - static IR drop (share of 1.0%)
     - 0.020% (0.239 mV)
     - 0.036% (0.426 mV)
   * - mean clock arrival, slow (ns, share 2.1)
     - 1.445
     - 1.458
   * - cell area (um2)
     - 347,866
     - 347,303
   * - utilization (own check)
     - 52.3%
     - 52.2%
   * - spare reach (own check, 180 um)
     - 169.5 um, 21 groups
     - 169.1 um, 21 groups
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks of utilization and spare reach ran on build 2's DEF::

   PASS partition utilization on rhc_stripe 6_final: 52.2% (cells 347303 um2 over core less macros 664897 um2), target 52 +- 1
   PASS spare reach on rhc_stripe: farthest logic cell input3342 at 169.1 um from group 0, reach 180 um
   PASS spare groups on rhc_stripe: 21 groups of 16 cells, gate inputs held by their own ties, outputs unloaded

Setup rose by 0.41 ns for 563 um2 less cell area and 0.027 mW less power. The aim was about +0.17
ns. The repair leaves its worst path well above zero on its own (+0.27 ns behind the tree, +0.41 ns
at global route with no margin), so no setting of ours brings it down to the aim without a negative
margin, which we did not try.

What failed or stayed open
--------------------------

- Hold at the fast corner fell from +0.086 to +0.069 ns. The worst end is bank 1's ``A_DIN[8]``
  from the scan chain register ``u_stencil.chain[1][8]``, which the global-route estimate read at
  +0.115 ns, so the hold margin of 0.1 ns did not touch it. The single set of values makes the fast
  corner's wires 27% heavy, and here the estimate put the launching register's clock 0.112 ns late
  (0.682 against 0.570 ns) and the SRAM's only 0.084 ns (0.462 against 0.378 ns). A partition hold margin of 0.15 ns (the 95th percentile of the estimate's hold optimism,
  0.044 ns, over the present 0.1) would buffer about 560 ends, and power has 0.027 mW left under
  release 1.4's figure, so we left the margin at 0.1 ns.
- The first sign-off run of build 2 stopped without a verdict 40 minutes in, with no message in
  its log. It was run again from the start.
- Not run: the insertion delay and flat timing across both levels, which need a top laid out on the
  new partition's views; the top's layout with the fitted values; ``--record``.
- The class script reads the output ports' setup 0.10 ns lower than sign-off's report on release
  1.4's layout (1.107 against 1.206 ns on ``step_done``); other classes agree to 0.001 ns.
- ``scripts/estimate_parasitics.tcl``, which the flat timing check uses before a level is routed,
  still sources the platform's values.
