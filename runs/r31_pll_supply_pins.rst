PLL supply pins and the kit's extra DRC rules
=============================================

Run r23 found two ``Slt.c.TM2`` markers in release 1.2's top, on the PLL's VDDA and VSSA pins,
which the PLL's views drew as TopMetal2 rectangles 40 um wide; the kit asks for slits in
TopMetal2 wider than 30 um. Run r31 narrows the pins in our views of the PLL and checks the top
with the kit's rules.

Change
------

``views/make_pll_views.py`` draws VDDA at x = 30 to 50 um and VSSA at 150 to 170 um of the PLL's
outline, 20 um wide and 130 um high from its south edge, as wide as the analog pads' straps in
``flow/rhc_top/analog_supply.tcl``. ``make pll-views`` rewrote the LEF; only the two rectangles
changed, and the Liberty views came out the same. The merged TopMetal2 pieces, strap and pin, are
20 um wide everywhere, 10 um inside the rule (its check shrinks each side by 15 um). The floorplan
hook now stops on a plain TopMetal2 rectangle of either pin wider than 30 um; on the old LEF it
stopped with "VDDA pin has a TopMetal2 rectangle 40.0 x 130.0 um" (flow exit 2). The integration
notes ask the same of the PLL's own views (section PLL).

Checks
------

The top was built with the new views from the sources of the time (release 1.2's design with the
new pins), in a build folder of its own. The flow's GDS has an empty PLL cell, so the first check
drew the LEF's pins into it, as sign-off does, and ran the kit's maximal deck on the TopMetal2, pad
and passivation layers (four threads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Old views (40 um)
     - New views (20 um)
   * - kit's deck, TopMetal2, pad and passivation layers of the whole top
     - 2 markers Slt.c.TM2 at (1713.92..1753.92, 0..130) and (1833.92..1873.92, 0..130), 162 s
     - 0 markers, 198 s
   * - ``signoff run signoff/rhc_top_extra_rules.toml --only drc`` (partition a black box after its
       own drc and lvs passed in 34.3 min)
     -
     - PASS, 3 of 3 items, 1822 s (30.4 min)
   * - PLL supply drop, ``scripts/pll_checks``
     - 0.198 mV
     - 0.274 mV (0.023% of 1.2 V), limit 12 mV

4 mA needs 0.25 um of TopMetal2 at the layer's 16 mA per um. The partition's extra rules ran on
the grade's own partition in run r29 (pass, 2435 s).

What failed or went unchecked
-----------------------------

- The extra rules of this run checked a top of release 1.2's design with the new pins. The
  release's own top GDS is checked in run r32.
