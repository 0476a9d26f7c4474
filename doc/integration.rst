tamarind-rhc integration notes
==============================

``rhc_top`` is an L-shaped hard block in IHP SG13G2 that runs at 137.5 MHz from its own PLL. It
holds the four ``rhc_stripe`` partitions, the shot buffer with its four SRAMs, the top's logic and
the PLL. We hand it over with the partitions and SRAMs drawn in full and the PLL as a black box.
The ports and registers are specified in the interface specification. Layout figures are those of
release 1.2, from the routed layout of run r19, unless another run is named. The outline, pin,
block and strap figures were printed from its DEF by ``scripts/integration_figures.py``. Releases
1.0 and 1.1 (runs r13 and r17) have the layout of run r11, whose figures the notes of those commits
give.


Outline
-------

The die is a six-cornered polygon with its origin at the south-west corner. The notch at the
north-east corner is left for the shot formatter.

.. table:: Outline corners from the routed DEF (run r19)

   ============================  ==========  ==========
   Corner                        x (um)      y (um)
   ============================  ==========  ==========
   south-west                    0.00        0.00
   north-west                    0.00        1,685.88
   north-east of the west part   1,967.04    1,685.88
   notch, inner corner           1,967.04    1,307.88
   notch, east end               3,587.52    1,307.88
   south-east                    3,587.52    0.00
   ============================  ==========  ==========

The bounding box is 3,587.52 x 1,685.88 um and the notch 1,620.48 x 378.00 um. The block covers
5,435,587 um2. The notch's west wall faces east and carries the corrected output. The spine between
x = 1,620.48 and 1,967.04 holds the top's logic, with the PLL at its south end. The partitions,
1,620.48 x 642.60 um each, stand at (0, 0) and (0, 662.60) in orientation N and at (1,967.04, 0)
and (1,967.04, 662.60) in orientation FN. Release 1.2's partition is 3.78 um taller than release
1.0's, since its outline follows its cell area at 52% utilization, and the spine is 45.12 um
narrower.


Pins
----

Signal pins are on the west edge, the north edge and the notch wall, as the specification's table
Pin edges lists them. The notch wall pins are fixed in bit order, with shot_out_valid, core_clk_out
and shot_out_ready in the middle. core_clk_out_in stands next to shot_in_ready.

.. table:: Pin groups (run r19, ranges of pin centres)

   ============================  ==========  =========  ===========  =========================
   Ports                         Edge        Layer      Pin (um)     Range (um)
   ============================  ==========  =========  ===========  =========================
   shot_in_*, core_clk_out_in  west        Metal3     0.72 x 0.20  y 1,447.74 to 1,537.62
   shot_out_*, core_clk_out      notch wall  Metal3     0.72 x 0.20  y 1,427.58 to 1,566.18
   reg_*, clocks, resets, test   north       Metal2     0.20 x 0.72  x 1,630.56 to 1,956.96
   VDDA, VSSA                    south       TopMetal2  20 x 20      x 1,681.92 and 1,905.92
   VDD, VSS                      west, east  TopMetal2  6.0 straps   every strap, see Power
   ============================  ==========  =========  ===========  =========================

- The west pins are at least 0.84 um apart, the north pins 0.96 um and the notch wall pins 2.10 um.
- The notch wall pins stand 0.21 um (the Metal3 spacing) inside the wall, because the router takes
  the notch for an obstruction. The chip's wires cross that gap to reach them.
- The DEF and the LEF also show Metal1 rails and Metal5 straps as VDD and VSS shapes where they
  touch the west edge at the shot buffer. The chip connects VDD and VSS on TopMetal2 only.


Keep-outs and routing
---------------------

The PLL (``u_pll``, 200 x 150 um) is placed at (1,693.92, 0.00) in orientation N. Its signal pins
are on Metal2 along its north edge and its supply pins on TopMetal2. Its 25 um halo spans
(1,668.92, 0.00) to (1,918.92, 175.00) and holds no cells. No signal wire enters it except the
PLL's own 12 nets, which come in from the north on Metal2 straight above their pins, and the PLL
check found no other signal net within 25 um (run r19). The PLL abuts our south edge, so the halo
continues 25 um beyond the die. The chip keeps its signal routing out of (1,668.92, -25.00) to
(1,918.92, 0.00) and brings only VDDA and VSSA in there.

The Metal1 rails of the rows along the south and north edges reach 0.22 um beyond the die, and the
LEF's obstructions 0.63 um. The chip keeps its own shapes that far from those edges.

.. table:: What each layer carries over the block (runs r11 and r19)

   ================  ==========================================================================
   Layer             Contents
   ================  ==========================================================================
   Metal1            cell pins, local wiring, 0.44 um supply rails under every row
   Metal2 to Metal5  signal routing of both levels, the partitions' grid and 2.0 um straps over
                     the shot buffer SRAMs on Metal5
   TopMetal1         top signal routing, 4.0 um straps at 75.6 um pitch, the partitions' grid
   TopMetal2         VDD and VSS straps over the whole die, the VDDA and VSSA pads and straps
   ================  ==========================================================================

The chip therefore routes nothing over the block. It joins our TopMetal2 straps at the die edges
and feeds the two analog pads.


Power
-----

VDD and VSS form one 1.2 V domain. The horizontal TopMetal2 straps over the whole die are its
supply pins, and vias join them to the vertical TopMetal1 straps and the partitions' TopMetal1 pins.

.. table:: Supplies (run r19)

   ======  =======================================  ======================  ===============
   Net     Shape                                    Position                Chip connection
   ======  =======================================  ======================  ===============
   VDD     33 straps, 6.0 um wide, 50.0 um pitch    centres y 37 to 1,637   west and east
   VSS     34 straps, 6.0 um wide, 50.0 um pitch    centres y 12 to 1,662   west and east
   VDDA    pad, 20 x 20 um                          x 1,671.92 to 1,691.92  from the south
   VSSA    pad, 20 x 20 um                          x 1,895.92 to 1,915.92  from the south
   ======  =======================================  ======================  ===============

- VDD and VSS straps alternate every 25 um. Below the notch they run from the west edge to the east
  edge, and above y = 1,307.88 they end 2 um short of the notch wall.
- The three lowest VDD and four lowest VSS straps are cut around the PLL halo (x = 1,666.92 to
  1,920.92). The chip feeds their halves from the west and east edges.
- The specification limits static drop to 2% per rail and gives the partition and the top 1.0%
  (12 mV) each. These shares count from our pins, and the chip's drop up to them comes on top.
- Release 1.2 draws 89.1 mW on the bench workload at the typical corner, each partition 13.5 mW
  and the PLL taken at 4.8 mW (sign-off power, run r19), against 157.4 mW (26.6 mW a partition) in
  releases 1.0 and 1.1 (runs r13 and r17). The workload runs 127.4 us. The power goals are 141.6 mW
  and 23.9 mW.
- Static drop with ideal supplies at the pins (sign-off ir, run r19): the top's own share 0.047%
  (0.563 mV) on VDD, 0.061% (0.729 mV) on VSS, 0.015% on VDDA and 0.029% on VSSA; each
  partition's own 0.028% (0.337 mV) on VDD and 0.025% on VSS. Release 1.0 read 0.066% on VDD at
  the top and 0.034% at the partition (run r13).

VDDA and VSSA have no connection to VDD and VSS. Each pad sits 2 um off one side of the PLL, inside
the halo, and a 20 um wide TopMetal2 strap along the south edge joins it to the PLL's pin (VDDA from
x = 1,671.92 to 1,753.92, VSSA from 1,833.92 to 1,915.92). The specification bounds the drop in its
section Static IR drop, and the PLL check measures it on the layout.

.. table:: PLL supply drop

   =========================================================  ====================  ==============
   Item                                                       Figure                Source
   =========================================================  ====================  ==============
   PLL current, limit (the top's 1.0%)                        4 mA, 12 mV           specification
   TopMetal2 sheet resistance, current limit                  0.0145 ohm a square,  specification
                                                              16 mA per um width
   10 um strap of at most 200 um, fed from one pad alone      0.29 ohm, 1.2 mV      specification
   VDDA and VSSA drop at the PLL, each fed at its pad alone   0.198 mV each         PLL check, r19
   =========================================================  ====================  ==============


PLL
---

The PLL is the analog team's black box. We place, time and simulate it with views that
``views/make_pll_views.py`` writes from that team's figures, and their own views must agree with
ours in what follows.

VDDA and VSSA must be plain TopMetal2 rectangles at most 30 um wide, or be slotted as the kit's
slit rules ask. The kit's rule ``Slt.c.TM2`` asks for slits in TopMetal2 wider than 30 um, and it
judges each pin merged with our 20 um strap along the south edge. Our views draw both pins 20 um
wide and 130 um high from the PLL's south edge, VDDA at x = 30 to 50 um and VSSA at x = 150 to
170 um of the PLL's outline. Such a pin is 6.5 squares long, so 4 mA drawn at its far end drops
0.38 mV along it, well within the top's 12 mV. The top's floorplan stops with an error when a
TopMetal2 rectangle of either pin is wider than 30 um.

The core runs at 137.5 MHz, and its timing rests on the PLL being set to feedback divider 11 and
output divider 2 (FB_DIV = 11, OUT_DIV = 2), which gives 137.5 MHz (7.273 ns) from the 25 MHz
reference, with at most 120 ps peak-to-peak jitter on CLK_OUT. That jitter is part of the 220 ps
setup uncertainty. Every top ties these dividers. The four-bank levels are timed at 6.154 ns, the
period of releases 1.3 to 1.6, which tied 13 and 2, so their budgets keep that margin.


Clocks
------

===============================  =====================================  ===========  ===========
Clock                            Source                                 Period       Modes
===============================  =====================================  ===========  ===========
ref_clk                          port, PLL reference and register port  40 ns        func, shift
core_clk                         PLL output through the scan mux        7.273 ns     func
scan_clk                         port, replaces core_clk in test mode   40 ns        shift
core_clk_out, core_clk_out_in  generated on their ports               as core_clk  func, shift
===============================  =====================================  ===========  ===========

The chip supplies ref_clk and scan_clk. The PLL multiplies ref_clk by 11 and divides by 2, with its
dividers tied in the top, and locks by itself. Every clock has 220 ps setup uncertainty (PLL jitter
included) and 50 ps hold uncertainty, with 5% derates. ref_clk and core_clk are asynchronous, and
all crossings between them are inside the block.

The shot formatter takes the core clock from core_clk_out and the shot source from core_clk_out_in.
Both are tapped at the scan mux output, ahead of our tree, and reach their pins through lines of
repeaters. Each leaves its pin ahead of the reference pin's arrival by a lead, and the neighbour
balances its own insertion, from our pin to its flops, to that lead at every corner. The interface
specification, section Forwarded clocks, names the reference pin and gives the leads at the slow,
typical and fast corners on the extracted layout, the uncertainty that the neighbour counts, the
tree scaling that stays within it, and the minimum delays at the neighbours' pins.

- The leads shrink from slow to fast faster than a tree does, because the lines are mostly wire.
- The leads hold for the 20 fF port load of our constraints. A heavier load shortens them.
- In shift mode both pins carry scan_clk.


Resets and modes
----------------

core_rst_n and ref_rst_n are active low. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain. Their paths are bounded at 5.846 ns (95% of the core period) from
the pin, and hold from them is not timed.

At power-up the two resets need no order, but ref_clk must run, because the PLL locks from it and
LOCK low holds the core in reset. What each reset does alone, the clear that follows a core reset,
and an access in the first cycle after a reset are specified in the interface specification,
section Resets. Its section Forwarded clocks says when the neighbours are reset with our core.

======  =========  =======  ====================================================
Mode    test_mode  scan_en  Clocks
======  =========  =======  ====================================================
func    0          0        core flops on core_clk, reference flops on ref_clk
shift   1          1        core flops on scan_clk, reference flops on ref_clk
======  =========  =======  ====================================================

test_mode is static. In test mode the scan mux selects scan_clk, the SRAMs are disabled, and both
reset synchronizers and LOCK are bypassed, so scan controls every reset. When test_mode may change,
and what the block does with test_mode = 1 and scan_en = 0, are specified in the interface
specification, section Top ports. Sign-off times func and shift only.


Port budgets
------------

Every budget counts from the clock pin of the register whose arrival lies nearest the mean arrival
of every register of its clock at the level, as sign-off measures it; for core_clk that is the
reference pin. The shot ports meet their budgets at the neighbours' flops through the forwarded
clocks' leads, which count from the same pin. The register and scan ports have no forwarded clock,
and the specification, section Ports, gives how far their pins lie behind ref_clk and scan_clk.

.. table:: Outside delay, in and out

   ========================  =============  ===========  =======  =================
   Ports                     Clock          Mode         Outside  Set by
   ========================  =============  ===========  =======  =================
   shot_in_*                 core_clk       func         3.3 ns   specification
   shot_out_*                core_clk       func         2.9 ns   specification
   reg_*                     ref_clk        func, shift  20 ns    specification
   scan_in, scan_out 0 to 9  scan_clk       shift        12 ns    specification
   scan_in, scan_out 10      ref_clk        shift        12 ns    specification
   shot_in_*, shot_out_*     scan_clk       shift        12 ns    sign-off settings
   scan_in, scan_out         chain's clock  func         40%      sign-off settings
   ========================  =============  ===========  =======  =================

- The 40% is of the chain's clock period, and every minimum delay is 0 ns. The budgets assume an
  sg13g2_buf_4 driving every input and 20 fF on every output, as the top's sign-off limits set them.
- The registers of one interface sit within 300 ps of their mean (specification). In run r19 they
  were within 0.015 ns (shot input, 66 registers), 0.093 ns (corrected output, 104) and 0.003 ns
  (register port, 45) at the slow corner, on sign-off's extraction (flat timing check).


Scan
----

The design is full scan with 11 chains, and no chain mixes clocks. Chain n runs from scan_in[n] to
scan_out[n]. In shift mode chains 0 to 9 shift on scan_clk and chain 10 on ref_clk, both at 40 ns,
and ref_clk must run during shift.

.. table:: Scan chains (run r19)

   ========  ====================================  ================  ========
   Chains    Flops                                 Length            Clock
   ========  ====================================  ================  ========
   0 to 7    stripe s on chains 2s and 2s+1        1,430 each        scan_clk
   8, 9      top core flops, split by location     2,286 each        scan_clk
   10        reference-domain flops                58                ref_clk
   ========  ====================================  ================  ========

Scan controls the PLL's outputs (CLK_OUT through the scan mux, LOCK through a control-point flop)
and observes its inputs through flops in chain 10. A shift simulation through every chain of the
routed run r19 netlists found all 11 intact at these lengths. The longest chain takes 2,286 shift
cycles, 91 us at 40 ns.

Sign-off holds scan_en constant in each mode, so the tester must keep it away from the scan clock's
rising edges. scan_en changes only while scan_clk is low, in the second half of its period, and at
least 12 ns (the scan ports' budget) before the next rising edge. ref_clk, which shifts chain 10,
runs at the same 40 ns in phase with scan_clk in shift, so the same window holds against it.
Flat timing's scan_en pass (``make flat-timing``) times scan_en from that window, 20 to 28 ns
after each clock's edge, with sign-off's parasitics: in run r32 it kept +10.47 ns of setup and
+17.02 ns of hold at the slow corner. The layout times scan_en from the
pin to every flop within one timed period (6.154 ns), so 12 ns covers it, and the 20 ns after the
rising edge are more than the scan tree's insertion (3.34 ns at the slow corner, run r11).


Views
-----

``make views`` builds both levels where needed and collects the hand-off views in ``build/handoff``,
in one folder each for ``rhc_top``, ``rhc_stripe`` and ``rhc_pll``, with a list of every file, its
checksum and its commit.

========================================  ========================================================
View                                      Use
========================================  ========================================================
GDS                                       the chip's GDS merge, with the partitions and SRAMs in
                                          full and an empty PLL cell for the analog team's layout
LEF abstract                              placement and the chip's routing
Liberty, slow, typical and fast           the block as one cell in functional mode
shift-mode Liberty, each corner           the block as one cell in shift mode
netlists of both levels                   flat timing, the partition's under the top's
SPEF of both levels, one for each corner  flat timing with extracted parasitics
SDC of both levels, func and shift        our constraints in each mode
partition budget table                    the partition's port budgets, read from its constraints
PLL LEF, Liberty and behavioural model    the PLL as we placed, timed and simulated it
flat timing reports                       setup and hold across both levels, every mode and corner
========================================  ========================================================

The netlists and the SPEF of each corner are those of each level's sign-off run. Sign-off extracts
with the technology LEF's via resistances, with 12% more capacitance at slow and 12% less at fast,
and its netlists hold the antenna diodes that the SPEF names. The Liberty views are timed on the
routed database with that SPEF. The flow's own extraction takes a tenth of those via resistances
and is not handed over.

The timing-model writer gives arcs only for clocks that enter at a port, so it times the register
port from ref_clk and nothing on core_clk, which starts at the PLL inside the block. The functional
Liberty therefore gets the shot ports' arcs from a script of ours, measured on the routed layout with
sign-off's SPEF of that corner. They are related to the forwarded clock pin that the neighbour
takes, and count from the clock's arrival at that pin, with the 20 fF load of our constraints on it.

.. table:: Arcs of the shot ports in the functional Liberty

   ==============================  ==========================  ================================
   Ports                           Related pin                 Arcs
   ==============================  ==========================  ================================
   shot_in_data, shot_in_valid     core_clk_out_in           setup_rising, hold_rising
   shot_in_ready                   core_clk_out_in           rising_edge
   shot_out_data, shot_out_valid   core_clk_out                rising_edge
   shot_out_ready                  core_clk_out                setup_rising, hold_rising
   ==============================  ==========================  ================================

- To time these arcs the chip creates a clock with the core clock's period at each of our pins
  core_clk_out and core_clk_out_in. Their delays, like the writer's, are stored without the 5%
  derates, which the chip applies.
- The checks are tabled against the input slew, and the delays against the net load with the
  pin's own capacitance included, as a timer reads it.
- The scan ports carry data in shift mode alone. The shift-mode Liberty times them, and the shot
  ports, from scan_clk.

``make views`` ends with a check that reads each level's LEF, Liberty and SDC of each mode on their
own and compares each port's slack with the level's sign-off netlist and parasitics at every
corner, within 20 ps. In run r19 (release 1.2) the top's views agreed within 0.005 ns (65 items
passed) and the partition's within 0.003 ns (21 items passed); in run r15 (release 1.0) within
0.006 and 0.002 ns. The partition's shift mode has no Liberty view and
is not checked.


Release 1.1
-----------

Release 1.1 changes one register. DIFFUSION holds at most 64, and a write of a larger value sets 64
(interface specification, section Registers). It is an ECO on release 1.0's routed top, so the
pins, outline, clock tree, placement and partitions of release 1.0 stand as they were, and only
the DIFFUSION register's input logic changes (five cells added beside it, eight pins rewired, 16
nets routed again). At its commit 2cfcf59, ``make views`` handed release 1.1 off beside release
1.0: ``build/handoff`` held release 1.0 and ``build/handoff_eco`` release 1.1, each with its own
manifest. The partition's and the PLL's views are the same in both. Of the top's views the GDS, the netlist, the SPEF and the
Liberty change; the LEF and the SDC are the same. The release 1.1 ECO and its sign-off are recorded
in run r16.


Release 1.2
-----------

Release 1.2 keeps release 1.1's function, ports, registers, clocks and budgets, and draws 43% less
power (89.1 mW on the bench workload, run r19). It is rebuilt from RTL at both levels: clock gates
on the register groups that hold their value, a shot word store in place of the top's delay line,
and buses held still while their valid is low. Its layout is new, so the outline, pins, straps and
figures above are release 1.2's. The partition's timing views are the ones that the top's layout
and sign-off read, written from sign-off's extraction of the partition, so that the top times
the partitions as the views handed over describe them; ``make views`` fails if the two differ.


Release 1.4
-----------

Release 1.4 adds STATUS[4] DOSE_CLAMPED (interface specification, section Registers) as a
metal-only ECO on a base that carries spare cells at both levels. The top handed off is the ECO's:
``make views`` writes it, with the ECO's sign-off netlist and parasitics, and its hand-off check
passed 65 of 65 items within 0.006 ns in run r38 (the partition 21 of 21 within 0.002 ns). The
ECO changed no cell, pin or outline of the base and only Metal1 to Metal5 with Via1 to Via4, so the
LEF abstract and the SDC equal the base's file for file (compared in run r38's session); the GDS,
the netlist, the SPEF and the Liberty are
the ECO's. The partition's outline grew by two rows (1,620.48 x 650.16 um) to hold its spare
groups, so the top's die is 3,585.12 x 1,701.00 um in its bounding box. A later metal fix draws on
the 21 groups of each partition and the 28 of the top, listed by name (``spare_<group>_<cell>``)
in each level's netlist.


Release 1.5
-----------

Release 1.5 folds STATUS[4] DOSE_CLAMPED into the RTL and lays both levels out again, so the
outline, pins and straps of the top change from release 1.4's. Two ports are renamed: a port name
may not state an edge, and the forwarded clock beside the shot input is ``core_clk_out_in``
(release 1.4's ``core_clk_out_west``). Its lead, budgets and pin place are unchanged. The chip's
netlist and constraints must take the new name.

The partition is 1,620.48 x 650.16 um, as in release 1.4. The top's shot buffer band is 15 um
taller, so the top's bounding box is 3,584.64 x 1,716.12 um (6,151,672 um2) and the outline covers
5,514,629 um2. The notch is 1,620.48 x 393.12 um.

A second top, ``rhc_top_nw``, holds the same design and partitions with the notch at the
north-west corner, for a writer that places the shot formatter there. It is ``rhc_top`` mirrored
about the vertical axis: the shot input and ``core_clk_out_in`` are on the east edge, the corrected
output and ``core_clk_out`` on the notch's west-facing wall, and the spine, the PLL and its pads
stand at the same x in both. The cell name is ``rhc_top`` in both, and ``make views`` hands the
derivative off under ``build/handoff_nw`` with its own copy of the partition's and the PLL's views.

.. table:: Both tops side by side (run r43, printed by ``scripts/integration_figures.py``)

   ============================  ===========================  ===========================
   Item                          rhc_top                      rhc_top_nw
   ============================  ===========================  ===========================
   notch, inner corner           (1,964.16, 1,323.00)         (1,620.48, 1,323.00)
   u_stripe0, u_stripe1          (0, 0), (0, 670.16) N        (1,964.16, 0), (1,964.16,
                                                              670.16) FN
   u_stripe2, u_stripe3          (1,964.16, 670.16),          (0, 670.16), (0, 0) N
                                 (1,964.16, 0) FN
   u_pll                         (1,692.48, 0.00) N           (1,692.48, 0.00) N
   shot_in_*, core_clk_out_in    west, Metal3, y 1,462.86     east, Metal3, y 1,462.86
                                 to 1,561.14                  to 1,560.30
   shot_out_*, core_clk_out      wall x = 1,964.16, Metal3,   wall x = 1,620.48, Metal3,
                                 y 1,450.26 to 1,588.86       y 1,450.26 to 1,588.86
   reg_*, clocks, resets, test   north, Metal2, x 1,630.56    north, Metal2, x 1,630.56
                                 to 1,954.08                  to 1,954.08
   VDDA, VSSA pads               south, x 1,680.48 and        south, x 1,680.48 and
                                 1,904.48                     1,904.48
   VDD straps (TopMetal2)        34, 6.0 um, y 37 to 1,687    34, 6.0 um, y 37 to 1,687
   VSS straps (TopMetal2)        35, 6.0 um, y 12 to 1,712    35, 6.0 um, y 12 to 1,712
   ============================  ===========================  ===========================

- The pins within each group keep their order and pitch in both tops, the notch wall's in bit order
  with shot_out_valid, core_clk_out and shot_out_ready in the middle.
- Below the notch the TopMetal2 straps run from the west edge to the east edge in both tops. Above
  y = 1,323.00 they end 2 um short of the notch wall, so they reach the west edge in ``rhc_top`` and
  the east edge in ``rhc_top_nw``. The chip feeds them from that edge.
- The TopMetal1 straps of the top's grid are 151.2 um apart, twice release 1.4's pitch, since their
  via stacks closed the spine's vertical routing; the top's static drop stays far below its 1.0%
  (section Power, run r43).


Rebuilding
----------

``make signoff`` takes a clean checkout through synthesis, the partition's and both tops' layouts
to GDS, the sign-off of each, and the project's own checks, scan shift simulation and reset checks
on both tops. ``make views`` writes the views above after the sign-offs, ``rhc_top``'s under
``build/handoff`` and ``rhc_top_nw``'s under ``build/handoff_nw``, and ``make ci`` runs the checks
made on every landing. ``make release RELEASE=1.0`` to ``RELEASE=1.4`` rebuilds an earlier release
from its recorded commit in a worktree under ``build/releases``, with that commit's own ``make
signoff``, and ``make release-views`` then writes its views; release 1.1's run makes its ECO on
release 1.0's top as run r17 did, and release 1.4's its ECO on release 1.4's base. The targets need
the ``signoff`` command, OpenROAD-flow-scripts with the IHP SG13G2 platform, and the synthesis,
layout, simulation and equivalence tools listed with their versions in ``tools/`` (Tools, section
Versions).


Open items
----------

- Release 1.5 is signed off by run r45 from a clean clone at commit eaec2cc, the partition,
  ``rhc_top`` and ``rhc_top_nw`` with the release bars. Global routing of both tops still ends with
  7 and 8 tracks over the router's reserve (run r43), which detailed routing clears, and hold at
  the fast corner is +0.035 and +0.027 ns, on the shot buffer's skid entries into the macros'
  A_DIN.
- Release 1.4 is signed off by run r38 from a clean clone at commit 0ceebcf, the partition, the
  base top and the ECO's top with the release bars, and run r44 rebuilt it with the same DEFs. On
  the base, core_clk_out_west's slow lead reads 0.990 ns, on the edge of the interface's 0.96 +- 0.03 ns; the ECO's top, which is handed
  off, reads 0.981 ns. The kit's extra DRC rules ran on release 1.4's partition (before run r38)
  and not on its top.
- Release 1.2 is signed off by run r19, ``make signoff`` and ``make views`` from a clean checkout
  at commit df0028d with the release bars; releases 1.0 and 1.1 by runs r13 and r17.
- The kit's extra DRC rules are left out of a release of over 10,000 cells, so the release runs
  r13, r17 and r19 ran them at neither level. Run r23 ran them once on release 1.2's GDS files
  outside the release bars. The partition passed. The top has two markers of ``Slt.c.TM2`` on the
  PLL's VDDA and VSSA pins, which the PLL's LEF then drew as TopMetal2 rectangles 40 um wide, over
  the 30 um at which the kit asks for slits. Our views now draw them 20 um wide (section PLL), and
  the next layout of the top takes them in. Release 1.2's GDS keeps the 40 um pins.
- The functional Liberty has no arc for scan ports 0 to 9, which are timed on core_clk in
  functional mode and carry no data there. The shift-mode Liberty gives their arcs.
- The SDC files take their port budgets from the register nearest the mean clock arrival of every
  register of the clock through the sign-off command's procedure ``at_mean_arrival``. A chip team
  without that command replaces each call by ``-clock`` and ``-reference_pin`` of that register, as
  the flow's final SDC of each level does.
- The LEF abstract's SIZE is the bounding box, as LEF allows no other outline. Its obstructions
  are clipped to the L-shaped die, so the notch is free for the shot formatter, which the chip
  places there with the overlap of the two bounding boxes allowed.

Release 1.6
-----------

Release 1.6 keeps the ports, pins, registers, timing budgets and forwarded clock leads of release
1.5 and makes both levels smaller (specification, section Release 1.6). The partition is 1,620.48
x 593.46 um (961,690 um2), 15 rows lower, with the same width, pin edge and pin order; its pins
stand at the band's height, so they move down with it. In the current layouts (run r57) both tops
are 3,602.40 x 1,602.72 um (bounding box, 5,773,639 um2) and their outlines cover 5,136,595 um2;
release 1.6's were 3,593.28 um wide. The notch is 1,620.48 x 393.12 um, the size of release 1.5's,
and the floorplan check in CI holds it at no less on both tops. The spine is 361.44 um wide.

.. table:: Both tops side by side (run r57, printed by ``scripts/integration_figures.py``)

   ============================  ===========================  ===========================
   Item                          rhc_top                      rhc_top_nw
   ============================  ===========================  ===========================
   notch, inner corner           (1,981.92, 1,209.60)         (1,620.48, 1,209.60)
   u_stripe0, u_stripe1          (0, 0), (0, 613.46) N        (1,981.92, 0), (1,981.92,
                                                              613.46) FN
   u_stripe2, u_stripe3          (1,981.92, 613.46),          (0, 613.46), (0, 0) N
                                 (1,981.92, 0) FN
   u_pll                         (1,701.12, 0.00) N           (1,701.12, 0.00) N
   shot_in_*, core_clk_out_in    west, Metal3, y 1,349.46     east, Metal3, y 1,349.46
                                 to 1,448.58                  to 1,447.74
   shot_out_*, core_clk_out      wall x = 1,981.92, Metal3,   wall x = 1,620.48, Metal3,
                                 y 1,336.86 to 1,475.46       y 1,336.86 to 1,475.46
   reg_*, clocks, resets, test   north, Metal2, x 1,630.56    north, Metal2, x 1,630.56
                                 to 1,971.36                  to 1,971.36
   VDDA, VSSA pads               south, x 1,689.12 and        south, x 1,689.12 and
                                 1,913.12                     1,913.12
   VDD straps (TopMetal2)        32, 6.0 um, y 37 to 1,587    32, 6.0 um, y 37 to 1,587
   VSS straps (TopMetal2)        32, 6.0 um, y 12 to 1,562    32, 6.0 um, y 12 to 1,562
   ============================  ===========================  ===========================

- Above y = 1,209.60 the TopMetal2 straps end 2 um short of the notch wall, as before, and reach
  the west edge in ``rhc_top`` and the east edge in ``rhc_top_nw``.
- The partition's power on the stated workload is 18.76 mW (run r57) against release 1.5's
  16.17 mW, since its diffusion step reads each row twice; the chip's supply plan should take the
  new figure.

Release 1.7: the two-bank grade
-------------------------------

The grade is a second product built from the same RTL: ``rhc_stripe_b2`` and ``rhc_top_b2``,
with two RM_IHPSG13_1P_512x64_c2_bm_bist banks in each partition (12 SRAM macros in all: eight in
the partitions and the shot buffer's four 256x64) and a 137.5 MHz core clock, the 25 MHz reference
times 11 / 2 (specification, section Release 1.7). Its hand-off set is written by ``make
views-b2`` under ``build/handoff_b2``. Module names, ports, registers, pin order and pin edges are
those of release 1.6. The grade takes a shot straddling two words of a stripe at one every three
cycles and runs a diffusion step in 2,090 cycles; a clear after a core reset takes 512 cycles,
during which shot_in_ready stays low.

.. table:: The two-bank top (run r57, printed by ``scripts/integration_figures.py``)

   ============================  ==============================================
   Item                          rhc_top_b2
   ============================  ==============================================
   bounding box                  3,663.36 x 1,368.36 um (5,012,795 um2)
   notch, inner corner           (2,042.88, 975.24), notch 1,620.48 x 393.12 um
   u_stripe0, u_stripe1          (0, 0), (0, 496.28) N
   u_stripe2, u_stripe3          (2,042.88, 496.28), (2,042.88, 0) FN
   u_pll                         (1,731.84, 0.00) N
   shot_in_*, core_clk_out_in    west, Metal3, y 1,115.10 to 1,213.38
   shot_out_*, core_clk_out      wall x = 2,042.88, Metal3, y 1,102.50 to 1,241.10
   reg_*, clocks, resets, test   north, Metal2, x 1,630.56 to 2,032.80
   VDDA, VSSA pads               south, x 1,719.84 and 1,943.84
   VDD straps (TopMetal2)        27, 6.0 um, y 37 to 1,337
   VSS straps (TopMetal2)        28, 6.0 um, y 12 to 1,362
   ============================  ==============================================

- The partition is 1,620.48 x 476.28 um, with both banks along its north edge (R0, pins down) and
  its pins on the east edge at the band's height. The channel between the partitions of a column
  is 20 um, and the spine 422.40 um.
- The forwarded clocks keep the interface's leads: after the trim, core_clk_out leads the port
  budgets' reference pin by 1.370, 0.864 and 0.582 ns and core_clk_out_in by 0.949, 0.602 and
  0.410 ns at the slow, typical and fast corners (run r57). A neighbour builds its tree to the same table as for
  release 1.6, at the grade's period.
- Port budgets are the same shares of the longer period.
