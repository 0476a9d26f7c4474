The kit's extra DRC rules on release 1.2
========================================

Sign-off leaves the kit's extra rules out of a release of over 10,000 cells, so run r19 checked
neither level with them, and the top's GDS had never been checked with them. Run r23 runs them
once on release 1.2's GDS files, the very files of run r19's clean build, outside the release bars:

::

   $ signoff run signoff/rhc_stripe.toml --only drc --out OUT/rhc_stripe -j 6
   PASS  drc          3 of 3 items passed, 2197 s
   SIGNOFF PARTIAL rhc_stripe (not signed off): 1 passed
   $ signoff run signoff/rhc_top_extra_rules.toml --only drc --out OUT/rhc_top -j 8
   FAIL  drc          3 of 4 items passed, 1872 s
           fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                at (1733.92, 65.00) in rhc_top, (1853.92, 65.00) in rhc_top
           note: black boxes, not checked inside: rhc_stripe (passed in build/signoff/rhc_stripe/report.json)
   SIGNOFF FAIL rhc_top_extra_rules (not signed off): 0 passed; failed: drc

Both runs read a checkout whose build folder was run r19's, with the partition's GDS
``20118a7e...`` and the top's ``210e94a6...`` (SHA-256, as sign-off's report lists them). Their
DEFs are r19's (``169e8186...`` and ``36d15ab8...``). The partition's GDS is not byte for byte the
file that run r18's build checked, because the merge writes a new date into it, so the partition
was run again. The two ran side by side on a machine shared with other work, and each deck ran
862 rules. ``signoff/rhc_top_extra_rules.toml`` is the top's configuration with the extra rules on
and a patience of 2; the release configuration keeps them off.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Level
     - Wall time
     - Markers
     - Notes
   * - partition
     - 36.6 min
     - 0
     - the SRAMs are the kit's black boxes
   * - top
     - 31.2 min
     - 2
     - each partition read as a black box, since run r19 passed drc and lvs on that GDS

The top's run took half an hour. In run r07 the same rules ran for over two hours a part on the
top with every partition drawn in full, because no partition run had then passed on the GDS that
the top read. Here the partitions are black boxes and their inside is covered by the partition's
own run above, which passed.

Markers
-------

Both markers are of ``Slt.c.TM2``: a TopMetal2 shape wider than 30 um must have slits.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Marker box (um)
     - Shape
     - Cause
   * - 1,713.92 to 1,753.92, 0 to 130
     - the PLL's VDDA pin
     - the PLL's LEF draws VDDA and VSSA as TopMetal2 pins 40 um wide and 130 um high
   * - 1,833.92 to 1,873.92, 0 to 130
     - the PLL's VSSA pin
     - as above

The PLL stands at (1,693.92, 0) and has no GDS of its own in the project, so sign-off draws its
LEF pins in its place. The pins are 40 um wide in ``views/rhc_pll.lef``, which
``views/make_pll_views.py`` writes from the PLL's figures, and the 20 um analog straps from the pads
join them along the south edge. The main deck has no width rule on TopMetal2, so every release run
passed. The fix belongs to the speed grade's new layout. The PLL's pins must be drawn at most
30 um wide (or slotted), and the PLL's team must be given that width for their own views, since a
real PLL's GDS would carry the same pins.

The deck also put five ``M3.d`` (minimum Metal3 area) markers into the top's report, at
(1,618.90, 732.22) and at x 1,970.26 between y 343.46 and 410.02. Each lies inside a partition's
outline, in a piece of the partition's Metal3 that sign-off keeps near the black box's edge to check
spacing, and sign-off does not count them. The partition's own run, with its whole layout, found no
``M3.d`` marker.

Not run
-------

Density was not checked at either level (neither configuration asks for it). The partition's LVS
was not repeated, since its GDS is the one that run r19's sign-off passed.
