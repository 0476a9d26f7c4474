First sign-off of the 162.5 MHz grade
=====================================

Run r29 is ``make signoff SIGNOFF_ARGS="-j 8"`` in the working build after run r28's layouts,
without the release bars, so the partition's drc also ran the kit's extra rules. Every check of
the design passed at both levels. Sign-off still failed, for two reasons that were fixed before
the release: its record of the main figures was release 1.2's, and the forwarded clocks' leads, on
sign-off's own extraction, were outside the interface's tolerance.

::

   rhc_stripe: PASS lock, design, size, structure, grid, antenna, placement, equiv, macros, rtl,
     routing, crossings, parasitics, electrical, slack, corners, lvs, coverage, bench, constrained,
     exceptions, clocks, sdc, power, gatesim, ir, mutants, drc (2435 s), goals
   FAIL  record       16 of 19 items passed, 0 s
           fail period_ns: 6.154, recorded as 7.273 (within 0.145)
           fail power_mw: 15.688, recorded as 13.508 (within 0.27)
           fail setup_slack_ns: 0.17487, recorded as 0.60696 (within 0.123)
   rhc_top: PASS every check of the design (drc 885 s, lvs 852 s)
   FAIL  levels       0 of 1 items passed (the partition's report says FAIL)
   FAIL  record       19 of 22 items passed
           fail max_delays_ns: 5.8463, recorded as 7 (within 0.14)
           fail power_mw: 102.93, recorded as 89.079 (within 1.78)
           fail wire_length_um: 1.6548e+06, recorded as 1.6172e+06 (within 3.23e+04)

The record is sign-off's own table of the main figures (``runs/signoff.csv``), which a run compares
within 2%. It was written again by sign-off (``--record``) from runs of the changed checks alone:
``--only slack,power`` at the partition and ``--only routing,power,exceptions,sdc,slack`` at the
top, on the same layouts. A release cannot write it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Partition
     - Top
     - Release 1.2 (r19)
   * - setup slack, sign-off (ns)
     - +0.175
     - +0.209
     - +0.607 / +0.629
   * - hold slack, sign-off (ns)
     - +0.090
     - +0.055
     - +0.078 / +0.069
   * - flat timing, func setup / hold (ns)
     -
     - +0.175 / +0.055
     - +0.608 / +0.069
   * - flat timing, shift setup / hold (ns)
     -
     - +4.084 / +0.056
     - +5.751 / +0.069
   * - power on the workload, typical (mW)
     - 15.688
     - 102.93
     - 13.508 / 89.079
   * - insertion delay, slow (ns)
     -
     - 2.446
     - 2.436
   * - VDDA and VSSA drop at the PLL (mV)
     -
     - 0.274
     - 0.198
   * - partition utilization, routed
     - 52.3%
     -
     - 51.9%

The partition's worst setup path is the stencil lanes class, ``capture_data[..]`` to
``g_lane[2].u_lane.vertical_q[15]``, whose capture flops sit behind their gate and the SRAM lead.
The flow's own report had read +0.30 ns there.

SRAM leads, on sign-off's extraction (``scripts/sram_leads``, 40 of 40): 0.339 to 0.389 ns at the
slow corner for every macro of both levels, with read setup slack +0.528 to +0.698 ns, inside the
bounds of 0.20 to 0.80 ns. The paths into the macros keep at the slow corner +0.478 ns (address),
+0.495 ns (enable) and +0.539 ns (write data) in setup, and at the fast corner +0.090, +0.234 and
+0.055 ns in hold.

Forwarded clocks
----------------

::

   FAIL func slow core_clk_out: lead 1.448 ns, the mean arrival 2.209 ns ... less 0.761 ns at the port (table 1.37 +- 0.03)
   FAIL func slow core_clk_out_west: lead 1.002 ns ... (table 0.96 +- 0.03)
   FAIL func typical core_clk_out: lead 0.919 ns ... (table 0.86 +- 0.03)
   FAIL func typical core_clk_out_west: lead 0.633 ns ... (table 0.60 +- 0.03)
   FAIL func fast core_clk_out: lead 0.626 ns ... (table 0.58 +- 0.03)
   PASS func fast core_clk_out_west: lead 0.429 ns ... (table 0.40 +- 0.03)

On the flow's extraction of the same layout the six leads had landed within 0.011 ns (run r28).
Sign-off's extraction reads the top's registers 0.13 ns later. Both use the kit's nominal rules,
but the flow's database carries via resistances of 2.0 ohm (Via1 to Via4) and 0.4 and 0.22 ohm
(TopVia1, TopVia2), which the flow's wire settings put there, where sign-off sets the technology
LEF's 20, 4 and 2.2 ohm; sign-off then scales the capacitance by 1.12 at the slow corner and 0.88
at the fast one. The clock tree crosses many more vias than the repeater lines, so the leads grew.
Scaling the flow's extraction alone left 0.09 ns at the fast corner, and with the LEF's via
resistances as well it still read 0.03 to 0.045 ns high. The trim on the routed layout therefore
takes sign-off's own extraction (run r32).

Power density
-------------

``scripts/power_map.py --peaks`` names the cells of the densest tiles (10 um). The partition peaks
at 359 mW/mm2 (release 1.2: 443): each of the eight densest tiles holds one clock tree buffer
(sg13g2_buf_8 or _16, or inv_16, 0.03 to 0.054 mW) whose switching power is that of its whole
net. The top peaks at 731 mW/mm2 on single upper-level tree buffers (sg13g2_buf_16, 0.07 mW) in
the shot buffer's band. Its third and fifth densest tiles (616 and 523 mW/mm2) hold the two
forwarded clocks' tap buffers (sg13g2_buf_16, 0.05 mW each), the tree's first inverter, the root
delay and the scan mux side by side, because the clock tree's hook put both taps on the mux's own
spot. That is the design's own doing, and the taps now stand 40 um to each side of the mux, toward
their pins (run r32). The tiles at x = 240 um beside the shot input pins (458 and 451 mW/mm2) hold
a dozen leaf buffers of the input registers, which the shot input region packs against its east
edge; the region was not changed.

What failed or went unchecked
-----------------------------

- Sign-off failed on its record and, at the top, on the partition's failed report; every design
  check passed.
- The forwarded clocks failed on sign-off's extraction, as above.
