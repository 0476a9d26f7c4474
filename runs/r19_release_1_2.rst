Release 1.2 run
===============

Run r19 builds, signs off and hands over release 1.2 from a clean checkout at commit df0028d, with
an empty build folder. ``make signoff SIGNOFF_ARGS="-j 8 --release"`` took 33.1
minutes and ``make views`` 1.1 minutes after it. Release 1.2 has release 1.1's
function at the same clock; the power changes and their trials are in run r18.

::

   $ make signoff SIGNOFF_ARGS="-j 8 --release"
   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   ci: 8 passed, 0 failed
   $ make views
   44 files listed in build/handoff/manifest.csv, made at df0028d... (clean)
   hand-off check of the top: 65 passed, 0 failed
   hand-off check of the partition: 21 passed, 0 failed

.. list-table:: Steps of make signoff
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Seconds
     - Result
   * - synthesis
     - 7
     - both levels
   * - partition layout, sign-off
     - 171, 722
     - SIGNOFF PASS, 30 passed; power 13.508 mW (goal 23.9)
   * - top layout, sign-off
     - 134, 902
     - SIGNOFF PASS, 31 passed; power 89.079 mW (goal 141.6)
   * - own checks, scan shift, reset check
     - 39, 6, 4
     - pass

The final DEFs of both levels equal, byte for byte, those of the build in which run r18 recorded
the figures (runs/signoff.csv), and the record check of each level passed. The own checks, the
scan shift through all 11 chains and the four-state reset check on the RTL and the routed netlist
passed. The largest difference between a hand-off view and sign-off's timing was 0.005 ns at the top and
0.003 ns at the partition. Excerpts are in ``signoff/reports`` (``rhc_stripe.txt``,
``rhc_top.txt``, ``own_checks.txt``, ``handoff_check.txt``, ``handoff_check_rhc_stripe.txt``).

Power
-----

Sign-off's power check reads the whole ``+test=workload`` run in functional mode at the typical
corner, with no window, as release 1.0 did. The workload ran 127,446 ns at the partition and
127,400 ns at the top in both releases. Release 1.1's figures are from ``make release
RELEASE=1.1 SIGNOFF_ARGS="-j 4"`` beside this run, which gave SIGNOFF PASS for ``rhc_stripe``,
``rhc_top`` and ``rhc_top_eco``, ci 14 of 14, and release 1.1's figures of run r17 again. ``make power-report POWER_BEFORE=<release 1.1's sign-off folders> POWER_RUN="release
1.2, run r19"`` made the tables below with ``scripts/power_breakdown.py``.

.. list-table:: Power by class (mW)
   :header-rows: 1
   :widths: 31 12 12 12 12 12

   * - Class
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
     - Top change
   * - clock network
     - 4.576
     - 1.541
     - 7.766
     - 4.765
     - -3.002
   * - register internal
     - 11.456
     - 2.973
     - 21.811
     - 10.244
     - -11.567
   * - register output switching
     - 0.564
     - 0.385
     - 1.538
     - 1.023
     - -0.516
   * - combinational
     - 2.678
     - 1.337
     - 2.766
     - 3.033
     - +0.267
   * - SRAM
     - 7.323
     - 7.268
     - 12.274
     - 11.174
     - -1.100
   * - hardened blocks (4 partitions, PLL)
     - 0
     - 0
     - 111.213
     - 58.835
     - -52.378
   * - leakage
     - 0.005
     - 0.005
     - 0.006
     - 0.006
     - 0
   * - total
     - 26.603
     - 13.508
     - 157.375
     - 89.079
     - -68.296 (-43.4%)

.. list-table:: Partition by unit (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.1
     - Release 1.2
     - Change
   * - bank SRAMs
     - 7.324
     - 7.268
     - -0.055
   * - bank
     - 3.550
     - 1.034
     - -2.516
   * - shot unit
     - 3.937
     - 1.138
     - -2.799
   * - line buffers
     - 0.538
     - 0.434
     - -0.104
   * - stencil lanes
     - 4.363
     - 1.544
     - -2.819
   * - stencil, other
     - 1.663
     - 0.475
     - -1.188
   * - clock tree
     - 4.558
     - 1.469
     - -3.089
   * - ports and other
     - 0.671
     - 0.146
     - -0.525
   * - total
     - 26.603
     - 13.508
     - -13.094 (-49.2%)

.. list-table:: Top by unit (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.1
     - Release 1.2
     - Change
   * - shot buffer SRAMs
     - 12.275
     - 11.175
     - -1.100
   * - shot buffer
     - 4.891
     - 3.133
     - -1.758
   * - dispatch
     - 2.815
     - 1.875
     - -0.940
   * - delay line (release 1.1)
     - 6.310
     - 0.075
     - -6.235
   * - dose scale (with the shot word store in release 1.2)
     - 3.335
     - 5.202
     - +1.866
   * - output queue
     - 3.354
     - 2.218
     - -1.136
   * - links
     - 4.971
     - 1.554
     - -3.417
   * - registers
     - 0.500
     - 0.500
     - 0
   * - clock tree
     - 7.662
     - 4.428
     - -3.234
   * - ports and other
     - 0.047
     - 0.082
     - +0.035
   * - partitions (4)
     - 106.415
     - 54.035
     - -52.380
   * - PLL
     - 4.801
     - 4.801
     - 0
   * - total
     - 157.375
     - 89.079
     - -68.296

The unit of a cell follows its instance name, so release 1.2's shot word store, which stands in
the dose-scaling module, counts under dose scale; the delay line's row keeps the few cells whose
names still match it. Delay line and dose scale together fell from 9.645 to 5.277 mW (-4.368).

Each change's saving
~~~~~~~~~~~~~~~~~~~~

Run r18 estimated each change from release 1.1's breakdown before it was made and measured it on
each level's own build. The integrated layouts of this run give the totals by unit above; the
rows of a unit that more than one change touched cannot be split again here.

.. list-table:: Estimate, measurement in run r18, and this run's unit figures (mW)
   :header-rows: 1
   :widths: 46 12 12 30

   * - Change
     - Estimate
     - r18
     - r19, unit change
   * - partition: stencil datapath and sequencer gated between steps, operands held
     - 4.65
     - 4.27
     - stencil lanes, line buffers and stencil other -4.111
   * - partition: bank capture and deposit history gated, forwarding address from the shot unit,
       no read of a zero-weight cell
     - 2.57
     - 2.35
     - bank -2.516, bank SRAMs -0.055
   * - partition: shot unit stages gated by valid
     - 1.7
     - 1.89
     - shot unit -2.799
   * - partition: input field registers gated by their valids
     - 0.45
     - 0.43
     - ports and other -0.525
   * - partition: clock tree, as its leaves moved behind the gates
     - (follows)
     - 3.24
     - clock tree -3.089
   * - partition total
     - about 9
     - 13.14
     - -13.094
   * - top: shot word store in place of the delay line
     - about 6
     - 5.56
     - delay line and dose scale -4.368
   * - top: shot buffer skid slots, capture and head registers gated
     - 2.4
     - 2.69
     - shot buffer -1.758, its SRAMs -1.100
   * - top: link edge-column stages and command copies gated
     - 3.0
     - 2.99
     - links -3.417 (with the held partials)
   * - top: partials held by their valid and masked at the sum, dose stages gated, DIFFUSION
       copies, dispatcher groups
     - 1.87
     - 1.80
     - dispatch -0.940, output queue -1.136
   * - top: clock tree buffers
     - 2 to 4
     - 3.13
     - clock tree -3.234
   * - top's own cells total
     - at least 10
     - 15.83
     - -15.92 (46.164 to 30.242)

The top's held buses also lower each partition's power, which run r18 measured as 1.92 mW of
release 1.1's partition. The partition's 13.508 mW here is measured under release 1.2's top.

Pictures: ``doc/images/rhc_stripe_power_release_1_2.png`` and
``doc/images/rhc_top_power_release_1_2.png`` (drawn by ``scripts/power_map.py`` from this run's
``power/instances.tsv`` and final DEFs, 10 um tiles, scale to 200 mW/mm2), beside release 1.1's
pictures from run r17. The peak tiles rose, from 365 to 443 mW/mm2 at the partition and from 438
to 684 mW/mm2 among the top's own cells (same script on release 1.1's rebuilt sign-off). Outside
the SRAMs the largest single cells of the partition are now clock-tree buffers (sg13g2_buf_16, up
to 0.073 mW, clkbuf_2_0__f_clk). The peak tiles were not traced further.

What stays met
--------------

.. list-table:: Release 1.2 beside release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.1 (r17)
     - Release 1.2 (r19)
   * - setup slack, func slow, partition / top
     - >= 0
     - +0.820 / +0.564 ns
     - +0.607 / +0.629 ns
   * - hold slack, fast, both modes, partition / top
     - >= 0
     - +0.082 / +0.079 ns
     - +0.078 / +0.069 ns
   * - flat timing, func setup slow / hold fast
     - >= 0
     - +0.563 / +0.051 ns
     - +0.608 / +0.069 ns
   * - flat timing, shift setup slow / hold fast
     - >= 0
     - +5.796 / +0.051 ns
     - +5.751 / +0.069 ns
   * - insertion, PLL output to any flop or SRAM, slow
     - 5.1 ns
     - 2.463 ns (top 0.69, partition 1.77)
     - 2.436 ns (top 0.76, partition 1.60)
   * - partition utilization, routed
     - 52% +- 1
     - 52.3%
     - 51.9%
   * - channels between partitions
     - 50 um
     - 20 um
     - 20 um
   * - outline, partition / top bounding box
     - 1,060,000 / 6,230,000 um2
     - 1,035,195 / 6,096,732 um2
     - 1,041,320 / 6,048,128 um2
   * - port registers' spread, core / ref, slow
     - 300 ps
     - 76 / 13 ps
     - 99 / 2 ps
   * - forwarded clock leads, core_clk_out slow / typ / fast
     - 1.37 / 0.86 / 0.58 +- 0.03 ns
     - 1.371 / 0.860 / 0.582
     - 1.354 / 0.837 / 0.555
   * - forwarded clock leads, core_clk_out_west slow / typ / fast
     - 0.96 / 0.60 / 0.40 +- 0.03 ns
     - 0.961 / 0.595 / 0.398
     - 0.968 / 0.609 / 0.414
   * - static IR drop, worst rail, partition / top
     - 1.0%
     - 0.0335% / 0.066%
     - 0.028% (VDD) / 0.061% (VSS)
   * - VDDA and VSSA drop at the PLL
     - 12 mV
     - 0.198 mV
     - 0.198 mV
   * - PLL halo free of signal routing
     - 25 um
     - 0 nets
     - 0 nets
   * - scan shift, chains intact
     - all
     - 11 of 11
     - 11 of 11 (partition chains 1,430, top core chains 2,286)
   * - coverage, lines / branches, top / partition (bench alone)
     - 90%
     - 99.47 / 98.96%; partition as release 1.0
     - 99.49 / 99.03%; 98.8 / 98.2%
   * - mutants, all / control, top / partition
     - 85% / 70%
     - 86.7 / 90%; 93.3 / 85%
     - 86.7 / 85%; 93.3 / 80%

The clock gates' enable checks are the setup and hold checks at the gates' GATE pins, which
sign-off's slack check times in both modes at every corner; the top's worst setup path of this run
ends at one (shot_out_ready to an output queue entry's gate, +0.629 ns). Insertion counts the
gates on the path. The partition's setup slack fell by 0.213 ns, because the gated stencil
sequencer launches later into the bank macros' address and enable pins (run r18).

What failed or went unchecked
-----------------------------

- The kit's extra DRC rules ran at neither level, as sign-off leaves them out of a release of over
  10,000 cells. In the record build of run r18 they ran at the partition and passed (drc check,
  0 violations).
- core_clk_out's lead is within its tolerance by 0.014 ns at slow, 0.007 ns at typical and 0.005
  ns at fast, the closest of the eight sizes that its line can take (run r18).
- Partition mutant 28 changes only power and survives; partition mutant 102 survives because the
  edge input is now held (doc/verification.rst, section Mutants).
- The partition's control mutant figure by ``rhc_tb`` alone fell from 85% to 80% (bar 70%).
- The per-change savings of run r18 come from separate builds; this run gives only the totals by
  unit on the integrated layouts.
- CI (``.ci/run`` with an empty HOME, in a clean clone of 3f10aef) first stopped at its pip
  step: the distribution's Python 3.13, first on a bare PATH, refuses pip as an externally managed
  environment. ``.ci/run`` now installs pytest from the distribution's package and falls back to
  pip for another python3 (3f10aef). With a bare PATH and no other variable, synthesis then failed
  for want of FLOW_HOME, which the machine sets; that run is not counted. With the machine's PATH,
  FLOW_HOME, PDK_ROOT and PYTHON_EXE and an empty HOME it passed 11 of 11 steps in 18.3 minutes,
  sharing the machine with ``make release RELEASE=1.0`` at four threads; the two benches with
  coverage and mutants took 374 and 599 seconds of it. CI at 9a1a7f0 took 11.1 minutes alone.
- Release 1.0 was rebuilt on its own by ``make release RELEASE=1.0 SIGNOFF_ARGS="-j 4"`` after
  this run (72 minutes beside CI): SIGNOFF PASS ``rhc_stripe`` (29 passed) and ``rhc_top`` (30
  passed), ci 8 of 8, both final DEFs with run r13's checksums (partition 642897d72ef1, top
  30840582c725) and release 1.0's power (26.603 and 157.375 mW). The worktree has no locked copy
  beside it, so the lock check had nothing to compare and that commit's own limits bound.
