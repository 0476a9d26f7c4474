First synthesis and the stencil width
=====================================

Run r01 synthesized both levels at 7.273 ns at the slow corner, with the kit's technology LEF for
wire estimates and registers kept as written. The partition was synthesized at both legal stencil
widths, and the top with the four partitions and the PLL as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - STENCIL_CELLS
     - Cells
     - Registers
     - Area (um2)
     - Estimate
   * - rhc_stripe
     - 4
     - 15,938
     - 2,900
     - 638,026
     - 17,000
   * - rhc_stripe
     - 2
     - 14,172
     - 2,778
     - 615,235
     - 17,000
   * - rhc_top
     - 4
     - 14,477
     - 5,174
     - 746,446
     - 12,000

The area includes the SRAM macros (93,180 um2 each, four a level). We keep STENCIL_CELLS at 4,
which is the nearer of the two to 17,000 cells and gives the full step rate. We added and cut no
function to move the counts.

The top is about 20% over its estimate. Most of the excess is flops: the 14-stage delay line that
carries each shot word beside the partials (about 900 flops), the 20-entry output queue (about
1,600), the dose table (512) and the edge relays (about 400). The partition is 6% under. Both
stay well inside the sign-off's size bound of 1.5 times the planned cells.

Flat static timing without repair showed the partition's shot-unit weighting and the top's heat
product as the deepest single-cycle paths (about -0.7 ns before buffering). Placement with repair
met timing on both (run r02), so no RTL change followed.
