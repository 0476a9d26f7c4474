Both tops laid out again: setup margin, global routing and the derivative
=========================================================================

Run r43 lays out ``rhc_top`` and the derivative ``rhc_top_nw`` from the folded RTL, on the
partition of run r40 (DEF ``2b776efe``, no repair margin, the flow's layer values fitted to
sign-off's extraction) and with run r41's trim stage. It is a series of builds at 4 threads, judged
at global routing for congestion, and by the path classes (``make layout-classes-<level>`` with
sign-off's own SPEF) and ``signoff run ... --only timing`` for slack. The last builds are the
release 1.5 layouts: ``rhc_top`` DEF ``f6e37d87``, ``rhc_top_nw`` DEF ``8dc87e1d``, each built
twice with the same result.

Setup at the top
----------------

Run r42 found release 1.4's worst paths moved by the shot input region's free rows and by an output
queue that the placer had put at the spine's south end, a millimetre from its pins, and the setup
repair behind the clock tree taken back whole. On the folded RTL the same floorplan gave the same
picture: the repair behind the tree ended "taken back (WNS 0.414 ...)", with the worst path from
shot_out_ready into ``u_out_queue.g_entry[15].u_gate`` at -0.363 ns.

- A region beside the notch wall's pins, in the half of the spine next to the wall, now holds the
  output queue's control, its entries' clock gates and the output port registers (262 cells,
  10,618 um2, at a density of 0.35). The first try put all 1,478 of the queue's cells in the
  spine's north end across its width, and global routing failed with 1,634 tracks over, since the
  band's wires into the spine had no way through. With the entries' own registers left free, the
  repair behind the tree had 2 ends to mend and kept its work.
- The flow's layer values (run r40) now read the paths as sign-off does, so the top repairs with no
  setup margin.

.. list-table:: Worst setup slack by class, slow corner (ns); releases 1.3 and 1.4 from run r42,
   release 1.5 from the path classes on sign-off's SPEF of the final layouts
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - 1.3
     - 1.4
     - rhc_top
     - rhc_top_nw
   * - write pointer into SRAM enable
     - +0.689
     - +0.010
     - +1.011
     - +1.207
   * - read pointer into SRAM enable
     - +0.953
     - +0.378
     - +1.000
     - +1.219
   * - SRAM read into capture
     - +0.647
     - +0.632
     - +0.670
     - +0.640
   * - dispatcher
     - +0.558
     - +0.614
     - +0.390
     - +0.494
   * - dose scale (dose multiply)
     - +0.503
     - +0.627
     - +0.266
     - +0.360
   * - output queue
     - +0.912
     - +0.416
     - +0.307
     - +0.257
   * - shot input, 3.3 ns in
     - +0.184
     - +0.991
     - +0.793
     - +0.702
   * - shot_out_ready, 2.9 ns in
     - +0.374
     - +0.496
     - +0.307
     - +0.257
   * - clock gate enables
     - +1.131
     - +0.977
     - +0.421
     - +0.257
   * - register port and registers
     - +0.450
     - +0.794
     - +1.084
     - +1.052

The east macros' enables, release 1.4's worst class, gained 1.0 ns: with the repair behind the tree
kept, their X1 repair buffers on long nets are sized up. The worst paths now lie in the dose
multiply and the output queue's enables, each between +0.26 and +0.31 ns, against release 1.3's
+0.18 ns.

Global routing
--------------

Release 1.4's global routing ended with 67 tracks over the reserve, and the router ends its rounds
once no edge lacks raw tracks, so what is left over the reserve goes to detailed routing. The
congestion report's boxes and the map, traced build by build:

.. list-table:: Overflow at global routing's end (tracks)
   :header-rows: 1
   :widths: 60 20 20

   * - Build
     - rhc_top
     - rhc_top_nw
   * - folded RTL on release 1.4's scripts
     - 63
     - 77
   * - band 15 um taller, utilization 53% so the spine keeps its width
     - 58
     -
   * - Metal3 reserve 30% and Metal2 50% (from 50% and 65%)
     - 10
     -
   * - output queue region, fitted layer values, run r40's partition
     - 28
     -
   * - run r41's trim stage, both tops
     - 21
     - 53
   * - TopMetal1 straps at 151.2 um (from 75.6 um)
     - 5
     - 28
   * - the pockets beside the PLL halo left empty
     - 11
     - 17
   * - output queue region at density 0.35 (from 0.5)
     - 7
     - 10
   * - final (lead targets per top, four trim cells)
     - 7
     - 8

- In the band the overflow lay between the east macros, where the skid entries, the capture
  outputs and the word store's inputs run east to west together, and the 15 um of band took most
  of it.
- In the spine, every box with a vertical capacity of 6 tracks sat under a TopMetal1 strap. The top's
  grid joins Metal1 to TopMetal1 with a via stack at every row, which closes Metal2 to Metal5 under
  the 4 um strap, and in ``rhc_top_nw`` two straps of the two grid pieces stood 8 um apart at
  x = 1,636 and 1,644 um. Twice the pitch halved these columns; the top's drop was 0.088% of the
  1.0% share at the old pitch (run r38).
- Between the halo and the partitions beside it, 47 um pockets held link stages of stripe 0 in
  ``rhc_top_nw``, and their wires could leave only through the pocket's mouth (19 tracks).
- The dense output queue region drew its own vertical overflow beside the wall pins.

Seven tracks on seven edges are left in ``rhc_top`` and eight on eight in ``rhc_top_nw``, each one
track over the reserve and none short of raw tracks: in ``rhc_top`` on horizontal edges in the
band's middle gap, where clock nets and core_clk_out_in's line cross, and in ``rhc_top_nw`` beside
the wall's output region and in the band. Detailed routing ended with no violation on both. A trial
at 45% and 25% reserves left 1 and 4 tracks; it was not taken, since each step down only moves the
point at which the router stops.

Forwarded clock leads
---------------------

The tree step's targets are the interface's leads less the difference between the step and the
routed layout, and the differences measured on this floorplan differ from run r41's and between
the tops: routed less tree step, core_clk_out -0.014 / -0.043 ns and core_clk_out_in
-0.045 / -0.070 ns in ``rhc_top``, -0.182 / -0.118 and -0.009 / -0.046 ns in ``rhc_top_nw``
(slow / fast). The targets are now set for each top. With three trim cells, ``rhc_top``'s
core_clk_out then ended 0.022 ns off at the slow corner, and ``rhc_top_nw``'s trim took turns
between two settings, since each swap's route moved a lead by up to 0.027 ns through the nets beside
the stage. Four cells and a rule that keeps a laid stage within 0.01 ns of every lead settled both.

Leads on the trim's last extraction (ns, slow / typical / fast):

::

   rhc_top    core_clk_out: buf_2/dlygate4sd2_1/dlygate4sd2_1/dlygate4sd2_1, leads 1.383/0.852/0.577
   rhc_top    core_clk_out_in: dlygate4sd1_1/dlygate4sd1_1/dlygate4sd1_1/buf_4, leads 0.964/0.595/0.410
   rhc_top_nw core_clk_out: dlygate4sd2_1/dlygate4sd1_1/buf_4/buf_4, leads 1.376/0.864/0.589
   rhc_top_nw core_clk_out_in: dlygate4sd1_1/buf_4/buf_4/dlygate4sd2_1, leads 0.969/0.588/0.388

Derivative top
--------------

``rhc_top_nw`` is built by the same scripts with ``NOTCH_CORNER = nw`` as a variant of the top's
flow. Its first placement passed the floorplan check (20 of 20, judged mirrored) once the capture
scripts took R180 as a macro whose pins face up; before that the capture placement stopped on
"fewer than two rows beside the pin edge". The check fails on ``rhc_top``'s placement judged as nw
(outline against the mirrored DIE_AREA). Its first whole sign-off, on release 1.4's partition and
before the changes above, passed every check but the partition's level and the record, at setup
+0.139 ns and hold +0.075 ns.

Sign-off
--------

Both tops were signed off with ``--record`` on these layouts, after the partition's record
(SIGNOFF PASS, setup +0.509 ns, hold +0.069 ns, 16.172 mW). The kit's extra DRC rules ran apart on
each top's GDS (``signoff/rhc_top_extra_rules.toml --only drc``, ``-D layout=build/rhc_top_nw/final``
for the derivative).

::

   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rhc_top_nw: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2434 s    (extra rules, rhc_top)
   PASS  drc          3 of 3 items passed, 2515 s    (extra rules, rhc_top_nw)

.. list-table:: Sign-off and own checks (ns unless stated)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rhc_top
     - rhc_top_nw
   * - setup, func slow / hold, func fast
     - +0.267 / +0.035
     - +0.249 / +0.027
   * - flat timing, func setup / hold
     - +0.266 / +0.035
     - +0.231 / +0.026
   * - insertion at the slow corner
     - 3.415
     - 3.185
   * - IR drop, top's share
     - 0.330%
     - 0.245%
   * - power, whole design (mW)
     - 105.312
     - 105.637
   * - spare groups, farthest logic cell
     - 28, 178.1 um
     - 27, 168.2 um
   * - own checks
     - all pass
     - all pass
   * - hand-off check, top / partition
     - 65 / 21 of 65 / 21
     - 65 / 21 of 65 / 21

The top's drop rose from release 1.4's 0.088% with the TopMetal1 straps at twice the pitch, far
inside its 1.0% share. Insertion rose from 2.572 ns with the trim stage and the longer root delay
that gives its delay back to the tree.

What failed or went unchecked
-----------------------------

- Global routing still ends with 7 and 8 tracks over the reserve; detailed routing starts with
  them (listed).
- Hold at the fast corner is thinner than release 1.4's: +0.035 ns (``rhc_top``) and +0.026 ns
  (``rhc_top_nw``) by the path classes, on skid entries into the shot buffer macros' A_DIN, against
  +0.068 ns. The flow repairs hold with a 0.1 ns margin on its own estimates before detailed
  routing.
- Two whole sign-offs of the tops on these layouts were stopped before their end, so that the
  partition's record could be renewed first; their timing agreed with the path classes.
