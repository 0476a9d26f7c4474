Release 1.1 ECO: DIFFUSION held to 64
======================================

Run r16 makes release 1.1's one functional change as an ECO on release 1.0's routed top and signs
it off. Release 1.0's DIFFUSION register took any value of [7:0], and a K above 64 makes the step
oscillate until the grid saturates. From 1.1 a write of a larger value sets 64. The run used the
release 1.0 build of run r13 with the scripts at commit 7b6bf6c; rtl/, tb/ and model/ are the
release's.

::

   $ make layout-eco-rhc_top
   registers 8
   cone cells 28: 9 found in the layout, 11 kept and rewired, 5 added
   pins rewired 8
   layout cells left without a load 5
   ECO cells before 20265 after 20270; fill cells removed 195; nets rerouted 14
   $ signoff run signoff/rhc_top_eco.toml -j 8 --record
   PASS  frozen       6 of 6 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        12 of 12 items passed, 132 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS rhc_top_eco: 31 passed; not applicable: rebuilt, faults, record

How the ECO is made
-------------------

- The patch ``eco/diffusion_limit.patch`` changes ``rhc_regs`` (the write of DIFFUSION is held to
  64), the model and its tests, and the bench. ``make eco-source`` applies it to a copy under
  ``build/eco/src`` and makes the model's vectors there. The patched bench fails on the release
  1.0 RTL (909 failures in the new run ``diffusion_limit``, see the verification note) and passes
  on the patched RTL.
- The patched RTL is synthesized with the release's script (14,499 cells against 14,469).
- ``scripts/eco_cone.py`` takes the input cones of the eight DIFFUSION registers from that netlist
  (28 cells down to registers) and looks for each of their nets in the routed top. Random patterns
  pick candidate nets of the old cones, and a full truth table over the registers that both read
  decides. Nine nets were found, among them the whole address decode and write enable. Eleven
  cells of the old cone (the AND-OR cells and inverters of bits 0 to 5) have the function that the
  new cone needs in their place and are kept, six of them with one input rewired. Five cells are
  added: the new write select of bits 0 to 5 (two cells), and
  the input logic of bits 6 and 7 (three). Eight pins read another net: the select input of six
  kept AND-OR cells and the D pins of bits 6 and 7.
- ``flow/rhc_top/eco.tcl`` applies the edits to a copy of the routed database. It takes out the
  fill within 12 um of the new cells (195 fill cells), locks every other cell, legalizes the five
  next to the registers, destroys the wires of the 14 nets whose pins changed, routes them
  incrementally (0 violations after the second pass), finds no antenna violation and fills the
  gaps. The flow's final report and GDS steps finish it as the variant ``eco`` of the top's flow.
  The partitions and their GDS are not touched.

Five cells of the old cone are left without a load and stay in place (the AND-OR cell and inverter
of bits 6 and 7, and one inverter of the old select), since the targets allow no removed cell.

ECO targets
-----------

The frozen table keeps ports, pins, pin order, outline, clock tree and placement of release 1.0's
DEF. It lists no exception for the added cells: an added cell changes none of the kept items, and
sign-off fails an exception that matches nothing. The goals bound the rest.

- Cells moved, resized and removed: 0, because the ECO must leave every release 1.0 cell as it is.
- Cells added: at most 8. The new function differs from release 1.0 in three places: bits 0 to 5
  are written only when [7:6] are 0 (a NOR of bits 7 and 6 and an AND with the old write enable),
  bit 6 is set when either of [7:6] is set (up to three cells with the hold path), and bit 7 is
  cleared on a write (up to two). With one buffer for a load that needs it, that is eight.
- Nets rerouted: at most 24. Eight cells have at most eight outputs; their inputs come from at most
  eight further nets (the two data bits, the write enable, the old select and the two registers'
  outputs, and two more for the buffer); the old select and the two old D nets lose loads. That is
  19, and five more allow for neighbours that the router moves.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r13)
     - Release 1.1 ECO (r16)
   * - cells added, moved, resized, removed
     - 
     - 5, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 16
   * - placed cells, logic cells
     - 20,256, 13,917
     - 20,261, 13,938
   * - setup slack, func slow
     - +0.564 ns
     - +0.564 ns
   * - hold slack, func fast
     - +0.079 ns
     - +0.079 ns
   * - flat timing, func setup / hold
     - +0.563 / +0.051 ns
     - +0.563 / +0.051 ns
   * - insertion delay
     - 2.463 ns
     - 2.463 ns
   * - forwarded clock leads, slow
     - 1.371 / 0.961 ns
     - 1.371 / 0.961 ns
   * - VDDA and VSSA drop, PLL halo
     - 0.198 mV, 0 nets
     - 0.198 mV, 0 nets
   * - coverage, lines / branches
     - 100 / 99.65%
     - 99.47 / 98.96%
   * - mutants, all / control
     - 26/30, 18/20
     - 26/30, 18/20
   * - power on the workload
     - 157.38 mW
     - 157.37 mW
   * - hand-off check of the top
     - 65 passed
     - 65 passed

Every own check on the ECO's database gives the same lines as on release 1.0 at their printed
precision (``make own-checks-eco``: flat timing 18 passed, insertion delay, PLL halo and supply,
partition utilization and channels, forwarded clocks 6 passed). The scan shift found all 11 chains
of the ECO's routed netlist intact at their stitched lengths, and the four-state reset check passed
on the patched RTL and on the ECO's routed netlist (2,287 core cycles watched). ``make views``
wrote the ECO's 44 hand-off files under ``build/handoff_eco`` from the ECO's sign-off, and its
hand-off check passed 65 items at the top and 21 at the partition.

Sign-off counts 16 nets rerouted where the script changed 14. A comparison of the two DEFs shows
the other two: the scan enable net of the DIFFUSION registers and one neighbouring net, whose wires
the router moved to make way.

What failed or went unchecked
-----------------------------

- The first ECO run printed the flow constraints' slack before and after the edit, with an
  extraction in between. That extraction changed the router's choices, so the DEF differed from a
  run without it. The prints were taken out; two runs of the final script gave the same DEF.
- The GDS is streamed again whenever the stage runs, with a new date in it; the DEF is the
  reproducible result.
- The release top's lane clamp (``rhc_stencil_lane.sv``, lines 55 to 58) can no longer act with K
  at most 64, so coverage at the top falls to 99.47% of lines. The partition's bench still covers
  those lines.
- No mutant was drawn in the new clamp of ``rhc_regs``.
- The kit's extra DRC rules were not run on the ECO's top (``decks.extra_rules`` is false), as at
  release 1.0.
