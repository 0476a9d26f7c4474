Hand-off views from sign-off's extraction
=========================================

Run r15 writes the hand-off views of both levels again on the release 1.0 build of run r13, this
time from sign-off's extraction, and reads them back against sign-off's own timing of each level.
``make views`` ran at commit 88228c2 from a clean tree and took 57 seconds. Sign-off was not run
again.

::

   $ make views
   rhc_stripe: LEF and 3 Liberty views written from build/rhc_stripe/flow/results/ihp-sg13g2/rhc_stripe/base/6_final.odb
     with the SPEF of each corner from build/signoff/rhc_stripe, whose netlist and SPEF are copied beside them
   rhc_top: LEF and 6 Liberty views written from build/rhc_top/flow/results/ihp-sg13g2/rhc_top/base/6_final.odb
     with the SPEF of each corner from build/signoff/rhc_top, whose netlist and SPEF are copied beside them
   44 files listed in build/handoff/manifest.csv, made at 88228c2 (clean)
   hand-off check of the top: 65 passed, 0 failed
   hand-off check of the partition: 21 passed, 0 failed

Cause
-----

Run r14 found the cause. The flow's view script wrote both levels' Liberty and SPEF from the flow's
own extraction, and the flow's database holds via resistances a tenth of the technology LEF's,
while sign-off sets the LEF's values before it extracts. The partition's views were therefore up to
0.085 ns from sign-off's timing. The top's views had the same fault, but its check compared them
with the hand-off's own SPEF, which was extracted the same way.

Fix
---

- ``scripts/level_views`` writes a level's LEF and Liberty in one session for each mode and corner.
  Each session reads the routed database, the layout's constraints without the input driving cells
  (as the flow's view script takes them), and the SPEF of that corner from the level's whole
  sign-off run. The top gets functional and shift-mode views, the partition functional ones.
- The hand-off SPEF and netlist are sign-off's own. Sign-off's netlist holds the antenna diodes
  that its SPEF names (91 at the partition, 600 at the top), which the flow's netlist leaves out.
- ``scripts/clock_pin_arcs`` measures the top's forwarded-clock arcs with the same SPEF.
- The views that the top's layout reads (``build/rhc_stripe/final``) are still written by the
  flow. The top's views time the partitions with them, as the top's sign-off does.
- A level's views need its sign-off run, and sign-off's report must give the level's DEF the same
  checksum. Without the run, or with another DEF, the step fails with a message.
- The hand-off check now holds both levels to sign-off's netlist and SPEF of each corner.
- Makefile variables name each level's database, layout folder and sign-off folder, and the output
  folders, so that another top database, such as the release 1.1 ECO's, can go through the same
  recipe.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (views of run r13)
     - After
   * - partition, hand-off check
     - 9 passed, 12 failed, largest 0.085 ns (typ output late)
     - 21 passed, largest 0.002 ns (slow output early)
   * - top, hand-off check against sign-off's netlist and SPEF
     - 33 passed, 32 failed, largest 0.114 ns (fast shift output late)
     - 65 passed, largest 0.006 ns (slow shift output late)
   * - top, forwarded-clock arcs
     - up to 0.098 ns (slow output early at shot_in_ready)
     - 0.000 ns at every corner
   * - hand-off flat timing, func setup (slow) and hold (fast)
     - +0.461 and +0.073 ns
     - +0.563 and +0.051 ns, the own check's figures of run r13

The "before" figures of the top come from the new check on the views of run r13. The GDS, the
LEFs, the SDC, the PLL views and the budget table came out byte-identical. The partition's views
and GDS that the top's layout and sign-off read keep the checksums that the top's sign-off report
lists.

Bad views
---------

The check was seen to fail on bad views, and the views step on a bad sign-off folder.

- The partition's slow Liberty of run r13 given with ``--liberty slow=`` failed the four slow
  items by 0.073 to 0.082 ns (17 passed, 4 failed). The top's slow Liberty of run r13 failed 7
  items by 0.022 to 0.098 ns.
- ``make views HANDOFF_TOP_SIGNOFF=build/signoff/rhc_top_eco`` stopped with ``FAIL rhc_top views:
  there is no sign-off folder build/signoff/rhc_top_eco; the level's whole sign-off must run
  first``.
- The top's views with the partition's sign-off folder failed with ``build/rhc_top/final/rhc_top.def
  is not the DEF that sign-off in build/signoff/rhc_stripe read (build/rhc_stripe/final/rhc_stripe.def,
  checksum 642897d72ef1)``.

What failed or went unchecked
-----------------------------

- The first trial of the new recipe, into a scratch folder, also ran both layouts again from the
  floorplan (the top from its first database). The flow's make compares file dates, and this
  checkout is newer than the build of run r13. It took about two minutes on four threads. The
  final DEF, GDS, netlists, SPEF and views of both levels came out byte-identical, so the build is
  still release 1.0's, but the final databases are now dated after the sign-off runs. This is why
  the views step compares sign-off's DEF checksum, not file dates. The same will happen to anyone
  who runs ``make views`` in a newer checkout over an older build.
- The top's views and its sign-off time the partitions with the flow's partition Liberty. With the
  partition's new views in its place, the top's shift-mode items moved by up to 0.085 ns (scan
  chains 0 to 7 run through the partitions) and the functional items by 0.001 ns at most. The flat
  timing reports link the partition's netlist and SPEF and do not depend on either Liberty. What
  the top's sign-off reads stays as it is, because it belongs to release 1.0.
- The partition's shift mode still has no Liberty and is not timed.
- The check's load and slew fall on table points, so it does not test the interpolation between
  points.
- The ECO's views were not built, because its database does not exist yet. The variables were run
  only with release 1.0's folders and the bad folders above.
