Release 1.1 run
===============

Run r17 builds, signs off and hands over release 1.1 from a clean checkout at commit 2cfcf59, with
an empty build folder. ``make signoff SIGNOFF_ARGS="-j 8 --release"`` took 36.5 minutes and
``make views`` 1.2 minutes after it.

::

   $ make signoff SIGNOFF_ARGS="-j 8 --release"
   SIGNOFF PASS rhc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rhc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rhc_top_eco: 32 passed; not applicable: rebuilt, faults
   ci: 14 passed, 0 failed
   $ make views
   44 files listed in build/handoff/manifest.csv, made at 2cfcf59... (clean)
   hand-off check of the top: 65 passed, 0 failed
   hand-off check of the partition: 21 passed, 0 failed
   44 files listed in build/handoff_eco/manifest.csv, made at 2cfcf59... (clean)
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
     - 73, 481
     - SIGNOFF PASS, 30 passed
   * - top layout, sign-off
     - 84, 763
     - SIGNOFF PASS, 31 passed
   * - own checks, scan shift, reset check
     - 37, 5, 6
     - pass
   * - ECO patch and synthesis, ECO layout
     - 3, 20
     - 5 cells added, 8 pins rewired
   * - ECO sign-off
     - 675
     - SIGNOFF PASS, 32 passed
   * - ECO own checks, scan shift, reset check
     - 29, 3, 6
     - pass

Release 1.0 came out as run r13 left it: the final DEFs of both levels and the top's netlist have
the same checksums (top DEF 30840582c725, partition DEF 642897d72ef1), and the sign-offs of
``rhc_stripe`` and ``rhc_top`` gave the figures that runs/signoff.csv records. The ECO's DEF has
the checksum of run r16 (de58f3c3d83a), so the ECO repeats exactly from committed files.

The ECO's sign-off passed every check with the release bars, the frozen table included (no change
to ports, pins, pin order, outline, clock tree or placement), and the goals: 0 cells moved, resized
or removed, 5 added (at most 8), 16 nets routed again (at most 24). Setup slack is +0.564 ns and
hold slack +0.079 ns, as in release 1.0. The own checks on the ECO's database passed with the same
figures as on release 1.0: flat timing (+0.563 ns setup, +0.051 ns hold in function), insertion
delay 2.463 ns, the PLL halo and 0.198 mV at VDDA and VSSA, the forwarded clocks' leads, scan
shift through all 11 chains and the four-state reset check on the patched RTL and the routed
netlist. Excerpts are in ``signoff/reports`` (``rhc_top_eco.txt``, ``own_checks_eco.txt``,
``handoff_check_eco.txt``).

``make views`` wrote both releases' hand-off views. In ``build/handoff_eco`` the partition's and
the PLL's files and the top's LEF and SDC equal release 1.0's; the top's GDS, netlist, SPEF and
Liberty views are the ECO's. The largest difference between a view and sign-off's timing was
0.006 ns at the top and 0.002 ns at the partition, in both releases.

What failed or went unchecked
-----------------------------

- The kit's extra DRC rules ran at neither level, as sign-off leaves them out of a release of over
  10,000 cells.
- CI (``.ci/run`` with an empty HOME) ran in a second clean clone of 2cfcf59 at the same time and
  passed 13 of 13 steps in 23.6 minutes, sharing the machine with this run. Alone, in a clean clone
  of 43bd831 (records and README only after 2cfcf59), it passed 13 of 13 in 18.3 minutes, of which
  the release 1.1 bench, coverage and mutants took 431 seconds. They stay in CI.
