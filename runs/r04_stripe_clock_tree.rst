Partition clock tree without a buffer spacing
=============================================

Run r04 compared two clock trees on the same scan placement of the partition (run r03), built
with eight sinks at most on each leaf buffer, as the kit's fanout limit asks. The only difference
was a fixed spacing of 100 um between tree buffers, which an earlier trial without scan had used.
Latencies are at the slow corner, with placement wire estimates.

Cause and fix
-------------

The clock pin is in the middle of the east edge, and the far bank macros and flops lie 1,600 um
west of it. With the fixed spacing the tree builder put a repeater every 100 um along that run and
then balanced every other branch against it. The tree became 22 levels deep, and its flops sat at
1.82 to 1.91 ns, close to the 2.1 ns that the partition may spend of the 5.1 ns insertion limit.

Without the spacing the builder sizes its own repeaters for the long run. The flops then sit at
1.32 to 1.40 ns in 10 levels, with fewer buffers. The four SRAM clock pins come 0.6 to 1.1 ns
earlier than the flops in both trees. The builder spends that skew on the SRAM read paths, whose
data arrives 5.2 to 5.4 ns after the clock, while the address and write paths into the SRAMs
keep about 0.9 ns of setup slack. We kept the tree without the spacing, and
``flow/rhc_stripe/config.mk`` says why no spacing is set.

::

   [INFO CTS-0017]     Max level of the clock tree: 10.
   [INFO CTS-0901]  Latency 255.1 - 1334.7 ps, skew 1079.7 ps, largest slew at a register 100.4 ps, wire 79197 um

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers
     - Flops (ns)
     - SRAM clock pins (ns)
   * - 100 um spacing
     - 22
     - 628
     - 1.82 to 1.91
     - 0.74 to 0.78
   * - no spacing (kept)
     - 10
     - 464
     - 1.32 to 1.40
     - 0.27 to 0.76

After routing and extraction, sign-off read a mean arrival of 1.38 ns at the slow corner, 129 ps
of skew over all registers, 55 ps between the port registers and their mean (300 ps allowed), and
a clock slew of 64 ps at the typical corner (150 ps allowed). With the 5% late derate the last
flop is reached at 1.53 ns.

Not checked here: the insertion across both levels, which needs the top's tree.
