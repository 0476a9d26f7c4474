First layouts of the two-bank grade
===================================

Run r54 lays out ``rhc_stripe_b2`` and ``rhc_top_b2`` from the RTL of run r52 by the partition's and
the top's scripts, as flow variants of their own, and decides the partition's floorplan, the
512x64 banks' lead structure and the top's forwarded clock targets. Each figure below is from the
flow's own reports unless it names sign-off.

Partition
---------

Both 512x64 banks stand side by side along the north edge of the core, R0 with their pins down,
and the band lies below them. The outline script took 126 rows: 1,620.48 x 476.28 um
(771,806 um2) against the bound of 830,000 um2.

- The first placement stopped in the spare cover: 27 cells placed in the pin strip east of the
  banks, above the band, lay beyond 170 um of every site. The strip holds no logic that the band
  needs, so the floorplan blocks it when there is one row of banks.
- The stencil's hub. Without a region the placer put the sequencer and both banks' deposit
  history in the middle of the band between the lanes (west) and the shot unit (east), at x = 940
  to 990 um, and global routing ended 1 track over the reserve. A region for the sequencer under
  the gap between the macros raised it to 13 tracks, and one from the gap to the east macro's
  control pins holding the deposit history too raised it to 32. The hub is therefore placed by the
  floorplan alone: one row of banks with their control pins mid-edge, the lanes and line buffer on
  the west, the shot unit and pins on the east.
- The lead. The capture gate and its branch gave 0.43 ns at the slow corner in the flow's report,
  against the least 0.47 ns. A buffer below each bank's capture gate (sg13g2_buf_1) gave 0.54 ns
  in the flow, but 0.36 to 0.37 ns timed flat with sign-off's extraction; sg13g2_dlygate4sd1_1
  gave 0.46 to 0.47 ns, and sg13g2_dlygate4sd2_1 gives 0.548 to 0.555 ns at the slow corner and
  0.224 to 0.227 ns at the fast one, inside 0.47 to 0.80 and 0.05 to 0.40 ns. That cell stays.
- Utilization by the project's check: 49.7% placed, 51.1% routed. Global routing ends 5 tracks over
  the reserve, against 38 in release 1.6's partition. Sign-off's timing and layout groups alone
  passed 15 of 15, setup +0.569 ns, hold +0.075 ns, 15.4 mW.

Top
---

The outline script took the height of the shorter partitions and widened the spine to keep the
top's own cells at the target utilization: 3,649.92 x 1,368.36 um (bounding box 4,994,405 um2,
against 5,300,000), notch 1,620.48 x 393.12 um, spine 408.96 um. The top's own cells stand at 54.4%
of the area for them, against 54.2% in release 1.6 at a spine of 352.32 um. Global routing ends 3
tracks over the reserve, with no router violation.

The forwarded clock lines first took release 1.6's targets. On this layout the routed leads
(sign-off's extraction) lay below the tree step's by 0.035 / 0.051 ns (core_clk_out, slow / fast)
and 0.048 / 0.060 ns (core_clk_out_in), and the trim left core_clk_out_in's fast lead at 0.422 ns
against 0.40 +- 0.03, 0.008 ns inside. With targets taken from these differences the trim ends as
below.

.. list-table:: Leads after the trim, ns (slow / typical / fast)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Interface
     - Two-bank top
   * - core_clk_out
     - 1.37 / 0.86 / 0.58
     - 1.374 / 0.856 / 0.579
   * - core_clk_out_in
     - 0.96 / 0.60 / 0.40
     - 0.968 / 0.590 / 0.395

What failed or went unchecked
-----------------------------

- Every bench-based check of both levels failed at the grade's setting in these runs, because the
  benches still held release 1.6's expectations for straddling runs and for the dose-clamped
  offsets (``+test=boundary``: 333 milli against the four-bank floor of 490).
- The top's fast hold is +0.023 ns, thinner than release 1.6's +0.039 ns.
- Release 1.6's three levels were built again with these scripts and kept their DEFs
  (``27c6d465``, ``a5e6990e``, ``e2540398``).
