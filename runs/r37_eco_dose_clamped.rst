Release 1.4 ECO: STATUS[4] DOSE_CLAMPED from spare cells
=========================================================

Run r37 makes release 1.4's one functional change as a metal-only ECO on the routed top of the
base (run r36, top DEF ``972ce41a``): STATUS[4] DOSE_CLAMPED, set by a clamp of the dose stage
outside readout mode and cleared by a write to STATUS (interface specification, section
Registers). ``make layout-eco-rhc_top`` ran at the commit that adds this record, at 4 threads;
its final DEF is ``e72f27bc``.

::

   $ make layout-eco-rhc_top
   found in the layout: clamp_or_readout_n = net8415 (3 nets match on 4096 random patterns)
   free spares 328; left for tie wires above Metal5 0
   spare_5_nor_1 reads net8447, a buffered copy of u_regs.readout, which reaches above Metal5
   spares used 8; gates taken from the layout 9; nets changed 23
   ECO cells 93813, unchanged; nets routed again 23; antenna violations 0

How the change was made
-----------------------

- The patch ``eco/dose_clamped.patch`` changes the RTL (``rhc_dose_scale``, ``rhc_regs``,
  ``rhc_top``), the model and its vectors (cases dose_clamped and dose_clamped_readout) and the
  bench (run ``+test=dose_clamped`` and the reference's prediction of the flag). ``make
  eco-source`` applies it to a copy, which synthesis takes for the equivalence check.
- ``eco/dose_clamped.spares`` states the change in the spares' kinds. The clamp is the carry out
  of the dose product, which synthesis merged with the readout select, so the change reads the
  layout's net of ~(clamp | readout), found by its function on 4,096 random patterns of the dose
  registers (equivalence then proves it). The address decode of STATUS, the write strobe and the
  read strobe of STATUS were in the layout already, found exhaustively over their inputs, so nine
  of the described gates needed no spare.
- ``scripts/eco_spares.py`` gives each remaining gate the free spare of its kind nearest the
  farthest cell that it joins; the two gates of the read path sit at the read data register,
  since that path has the least slack. The flag is group 22's spare flop, which the base already
  holds in chain 8 and on the core tree: the ECO changes only its D and reset pins, so the chains,
  their lengths and the clock tree stay as the base has them.
- ``flow/rhc_top/eco_metal.tcl`` connects the spares on a copy of the base's database, holds every
  other signal net as a special, dont_touch net, and routes only the 23 changed nets, up to
  Metal5. A net that gains a load keeps its wires and gets a branch; the tie nets and the old D
  net of the read data bit, which lose a pin, are routed again whole. The readout register's net
  has wire on TopMetal1, which a route held to Metal5 would have redone, so the NOR2 reads its
  buffered copy ``net8447`` instead.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 19 19

   * - Gate
     - Spare
     - Kind
     - Nearest cell joined (um)
     - Farthest cell joined (um)
   * - clamp_kept
     - spare_5_nor_1
     - NOR2
     - 5.8
     - 381.5
   * - set
     - spare_5_nand_0
     - NAND2
     - 5.8
     - 276.8
   * - clear
     - spare_22_nand_1
     - NAND2
     - 1.9
     - 153.1
   * - hold
     - spare_22_nand_0
     - NAND2
     - 1.9
     - 160.7
   * - next
     - spare_16_nand_1
     - NAND2
     - 160.7
     - 276.8
   * - dose_clamped
     - spare_22_flop
     - scan flop with reset
     - 18.7
     - 208.8
   * - read_bit
     - spare_8_a21oi
     - A21OI
     - 15.4
     - 211.7
   * - read_bit_inv
     - spare_8_inv_1
     - INV
     - 15.4
     - 32.4

Every spare lies within the 180 um reach of a cell that it joins. The longest runs join the dose
scaling (stage_valid[14] and the clamp net) to the register block, about 380 um apart; sign-off's
timing judges them.

Masks
-----

The ECO's sign-off compares the result with the base's DEF. Cells, fill, ports, pins, pin order
and outline are unchanged, and so are Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2. The change
touches Metal1 to Metal5 and Via1 to Via4:

::

   layer/Metal1: 18 changes   layer/Via1: 18 changes   layer/Metal2: 22 changes   layer/Via2: 22 changes
   layer/Metal3: 23 changes   layer/Via3: 13 changes   layer/Metal4: 13 changes   layer/Via4: 9 changes
   layer/Metal5: 9 changes

A first trial on run r35's spare layout routed the changed nets with guides held to Metal1 to
Metal3 and the router still took Metal4 and Metal5 for the branches; with the top routing layer
at Metal3 it routed anew every changed net that had wire above, which changed Metal4 and Metal5
too. The nets that the change reads already run on Metal2 to Metal5.

Trials before the committed stage
---------------------------------

- With the read path's gates placed for the nearest cell of all that they join, the A21OI and the
  inverter sat in two groups 160 um apart, and the path from the address register to the read data
  register missed setup by 0.185 ns. Placing both at the read data register gave +0.010 ns.
- With the top routing layer at Metal5 and the readout register's own net, that net was routed anew
  and lost a TopVia1; with TopMetal1 allowed, its branch took TopMetal1. Reading its buffered copy
  kept both top layers unchanged.
