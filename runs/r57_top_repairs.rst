Top repairs at 137.5 MHz: every top laid out and signed off again
=================================================================

Run r57 lays out ``rhc_top``, ``rhc_top_nw`` and ``rhc_top_b2`` again on the repaired top RTL and
signs off all five levels with ``--record``. The partitions' RTL did not change, and both partition
layouts were rebuilt from the committed scripts: ``rhc_stripe`` gave run r53's DEF byte for byte
(``27c6d465``).

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Fault
     - Cause and repair
     - Test, and its figure before the repair
   * - A shot issued after a HEAT_GAIN write's acknowledge deposited with the old gain
     - The dispatcher formed the heat product when the candidate register loaded. The register
       block now signals the write, the waiting candidate's product is formed again in the next
       cycle, and issue waits for that cycle.
     - ``+test=gain_at_issue``, a candidate held by a step, a CTRL.CLEAR and the output credits:
       the first cell of each round read 1,000 against 2,000 at both bank settings.
   * - MAX_LATENCY wrapped modulo 65,536
     - Every output queue place and the port register keep a flag, set when the 16-bit
       difference of count and stamp returns to 0, and a flagged latency reads 0xFFFF.
     - ``+test=latency_saturation``, holds of 65,535, 65,536 and 66,000 cycles and five shots
       behind the longest: 0, 464 and 604 to 1,172 against 0xFFFF.
   * - A read raced by a core reset was acknowledged with 0
     - The register block's read word lost its reset, so an acknowledge already in the reference
       synchronizer takes the value read. The crossing entry gives that reason.
     - ``+test=reset_race``, the reset's fall swept over 41 points, 1 to 201 ns after the request:
       16 reads returned 0x0000 at both bank settings.
   * - The core clock was 162.5 MHz at ``rhc_top`` and ``rhc_top_nw``
     - The PLL header ties 11 and 2 for every top. The four-bank levels are still timed at 6.154 ns.
     - Every run that delivers shots holds both forwarded clocks to 40 ns / 5.5: 6.154 ns against
       7.273 ns at the old header.
   * - The shot streams' budgets and their leads counted from different points
     - The leads are measured from the budgets' one reference pin (run r56), by the check, the
       clock tree step and the trim.
     - The forwarded clock check fails where a stream's delays name no reference pin or two, and
       on a table figure out of tolerance (run r56).
   * - CI proved the synthesized netlist, not the placed one
     - CI's equivalence steps prove each partition's placed netlist with scan_en held at 0.
     - A copy with one NAND2 input moved to its other input's net: NOT-EQUIVALENT, exit 1.

The four runs of the testbench (``+test=gain_at_issue``, ``+test=latency_saturation``,
``+test=reset_race`` and the clock check in every run) were written from the interface
specification by an author of the bench, not of the RTL, and were run on the RTL before the repairs
first; the figures above are theirs. ``+test=diffusion_limit`` is folded into ``+test=regs``, since
sign-off takes at most twelve runs.

Layouts
-------

Every top was laid out again from its floorplan on the new netlists. The spines widen with the
top's own cells (the output queue's 20 expiry comparators and the heat product's refresh), and the
trim meets both leads from the budgets' reference pin at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rhc_top``
     - ``rhc_top_nw``
     - ``rhc_top_b2``
   * - bounding box (before)
     - 3,602.40 x 1,602.72 um, 5,773,639 um2 (3,593.28 wide, run r49)
     - as ``rhc_top`` (as ``rhc_top``, r49)
     - 3,663.36 x 1,368.36 um, 5,012,795 um2 (3,649.92 wide, r54)
   * - spine
     - 361.44 um (352.32)
     - 361.44 um
     - 422.40 um (408.96)
   * - top's cells, um2
     - 435,659
     - 433,810
     - 438,052
   * - DEF
     - b4ab43c5
     - c9f012d2
     - bc91ae17
   * - global route, tracks over the reserve
     - 8, none short of raw tracks
     - 5
     - 16
   * - leads' largest miss of the interface's figure (tolerance 0.03)
     - 0.011 ns
     - 0.006 ns
     - 0.011 ns

Both partitions were laid out again from the committed scripts, and again after the placed netlist
script joined the partition's settings: ``rhc_stripe`` gave ``27c6d465`` (run r53's DEF) and
``rhc_stripe_b2`` ``9366c0f4`` both times, with the same views.

Sign-off
--------

The partitions were signed off first, each into its default folder, and then the three tops, whose
``levels`` check reads them. The first whole runs of the tops failed on mutants alone, 25 of 30
(83.3%) at each top::

   FAIL  mutants      1 of 2 items passed, 1729 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The survivors in the changed logic were the output queue's read pointer increment and its head
select of the expiry flag (30 and 31 at ``rhc_top``), which read another place's stamp, and the
PLL's reference clock inverted at the lock synchronizer (17 and 18), which moves the core clock's
restart after PLL_CTRL.RESET by a fraction of a reference cycle. ``+test=latency_saturation`` now
gives every shot of a hold an exact latency and fills the port register and all 19 places, and
the bench holds the clock's stop after a PLL reset to 36 to 36.5 reference cycles. The second
runs are the record::

   SIGNOFF PASS rhc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rhc_stripe_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rhc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rhc_top_nw: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rhc_top_b2: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rhc_top``
     - ``rhc_top_nw``
     - ``rhc_top_b2``
   * - setup / hold slack (release 1.6 run r49, two-bank run r55)
     - +0.589 / +0.021 ns (+0.488 / +0.039)
     - +0.310 / +0.039 ns (+0.490 / +0.031)
     - +0.877 / +0.041 ns (+0.812 / +0.032)
   * - power, whole design
     - 110.3 mW (113.9)
     - 110.2 mW (113.9)
     - 93.0 mW (92.9)
   * - coverage, lines / branches
     - 99.55% / 99.46%
     - 99.55% / 99.46%
     - 99.57% / 99.50%
   * - mutants, all / control
     - 28 of 30, 93.3% / 90%
     - 93.3% / 90%
     - 26 of 30, 86.7% / 85%
   * - IR drop, the top's share
     - 0.465%
     - 0.258%
     - 0.179%

The partitions read setup +0.589 and +0.569 ns, hold +0.073 and +0.075 ns. ``rhc_stripe``'s power
reads 18.762 mW against run r48's 18.491 mW on the same layout; its bench now derives a 33.85 ns
reference from the description's 6.154 ns core period and the new 11 / 2 ratio, where it derived
40 ns before, and the workload's activity changed with it. The cause was not traced further.

Own checks
----------

After the recorded runs every own check passes on every top (``signoff/reports/own_checks*.txt``):
flat timing 26 of 26 (func setup +0.586, +0.337 and +0.570 ns, hold +0.021, +0.039 and +0.041 ns
at ``rhc_top``, ``rhc_top_nw`` and ``rhc_top_b2``), insertion 3.194, 3.242 and 3.236 ns against
5.1, the PLL's halo and supply, the partitions' utilization (52.5% and 51.4%) and channels, the
forwarded clocks 6 of 6, the SRAM leads (40, 40 and 24 macros) and the spares' reach. The scan
shift simulation found every chain intact at the partition and all 11 at each top, the reset X
check passed on the RTL, the synthesized top and each routed top with its partition's routed
netlist (2,287 core cycles, 2,284 at two banks), ``make reset-reach`` passed, and the activity
check passed at both grades. ``make views`` and ``make views-b2`` passed the hand-off
check of every set, 65 of 65 items at each top and 21 of 21 at each partition.

The kit's extra DRC rules ran apart on the three tops' GDS and passed, 3 of 3 items each, in 2,732
to 2,774 s (``signoff/reports/extra_rules.txt``).

Continuous integration
----------------------

``make ci`` ran in a clean clone at commit ca80a19 in 26.6 minutes, alongside the kit's extra
rules on the three tops. Every step passed but two. The model tests found no pytest on this
machine, which ``.ci/run`` installs. The two-bank top's mutants read 25 of 30: the proof that
mutant 14 (the lowest bit of the stencil lane's product with the low half of K, inverted) changes
no output stayed undecided under that load, so it counted as a survivor, where run r57's sign-off
proved it. Inverting that bit flips only the lowest bit of the sum that is shifted right by eight,
so no output changes. ``patience = 2`` was then set in the two-bank top's configuration, and the
same check passed with the proof decided (26 of 30). Run r58 found that the setting leaves the
proofs' CPU limits as they are, and removed it; the recorded sign-off ran without it.

What failed or went unchecked
-----------------------------

- No release run of all five levels from a clean clone.
- The equivalence check's negative case was run by hand, on a copy of the placed netlist, and is
  not a make target.
- Running the equivalence target after a finished partition layout laid the partition out again
  from its floorplan, because the new netlist script is among the partition's settings. Both
  partitions then gave the same DEFs, but the own checks had judged the newer placement until
  the final stage was rebuilt.
