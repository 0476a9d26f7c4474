tamarind-rhc specification
==========================

tamarind-rhc is the resist heating correction engine of the mask writer's datapath ASIC, in IHP
SG13G2 at 137.5 MHz (7.273 ns). It holds a 128 x 128 grid of 16-bit resist temperatures, corrects
the dose of every shot from the temperature under it, adds the shot's heat to the grid, and runs a
four-neighbour diffusion step after each group of shots. The core clock comes from an on-chip PLL
that multiplies the 25 MHz reference by 5.5. The four-bank levels are timed at 6.154 ns, the
period of releases 1.3 to 1.6, which keeps their margin, and the two-bank grade at 7.273 ns.

The ports, the registers and all arithmetic are specified in the interface specification.
Figures marked (estimate) are corrected by the first synthesis and layout.


Levels and units
----------------

We build two levels. The partition ``rhc_stripe`` is hardened once and placed four times
(``u_stripe0`` to ``u_stripe3``). The top ``rhc_top`` holds the four partitions, the shot buffer,
the dispatcher, the dose scaling, the register port and the PLL.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Unit
     - Job
   * - rhc_stripe
     - rhc_bank (x4)
     - one 256x64 bank: read capture, pending deposit, forwarding, clear
   * -
     - rhc_shot_unit
     - shot slots, cell selection, bilinear weights, partial sum, deposit add
   * -
     - rhc_stencil, rhc_stencil_lane
     - diffusion step: row sequencer, north line buffer, centre reads, edge columns, lane arithmetic
   * - rhc_top
     - rhc_shot_buffer
     - input handshake, 1,024-shot queue in four macros, read prefetch
   * -
     - rhc_dispatch
     - shot decode, heat, partition occupancy, issue, output credits, group, step and clear sequencing
   * -
     - rhc_stripe_link
     - fixed-latency pipes to and from each partition, edge-column relay
   * -
     - rhc_dose_scale
     - partial sum, table interpolation, dose multiply, readout select
   * -
     - rhc_out_queue
     - 20-entry output queue
   * -
     - rhc_regs, rhc_reg_port
     - core register file, reference-domain request and acknowledge port and its crossing
   * -
     - rhc_pll_ctrl
     - PLL reset pulse, lock synchronizers, PLL test points
   * - wrappers
     - rhc_sram_256x64, rhc_clock_gate, rhc_clock_mux, rhc_sync, rhc_reset_sync
     - the only modules that name kit cells or macros

``STENCIL_CELLS`` in ``rhc_pkg`` is the number of stencil cells each partition updates per cycle.
It is 4, and 2 is also legal. No instance overrides a parameter, because the hardened partition must
match its RTL.


Memories and bank mapping
-------------------------

All 20 macros are RM_IHPSG13_1P_256x64_c2_bm_bist behind ``rhc_sram_256x64``. Each is
784.48 x 118.78 um with its signal pins on the bottom edge.

A partition holds a 32-column stripe, 128 rows of eight 64-bit words of four cells. With the
stripe-local column ``cl = (c & 31)``, ``word = (cl >> 2)`` and ``lane = (cl & 3)``:

.. code-block:: text

   bank    = ((row + (2 * (word & 1))) & 3)
   address = (((row >> 2) * 8) + word)
   lane    bits (16 * lane) + 15 down to (16 * lane)

A shot covers two rows and one or two adjacent words. Adjacent words have opposite parity, so the
four words of any shot fall in four different banks and every shot reads all its words in one
cycle. With the bank taken from the row alone, a shot whose columns fell in two words read two
words from each of two banks, needed a second read cycle and a third cycle for its deposit write.
That case is gone.

The stencil reads row r+1 and writes the new row r-1 one row sweep later, in the slot that reads
the same word of row r+1. The two banks differ by 2, so a stencil read and write never meet on one
bank. From release 1.6 the stencil also reads row r again in the same sweep, from the other two
banks, which hold row r's parity and are idle then (section Release 1.6, item P1).

The shot buffer keeps entry n in macro ``(n & 3)`` at address ``((n >> 2) & 255)``. A write and a
read meet on one macro only at fill levels that are multiples of four. The read then wins and the
write waits one cycle.

The grid is cleared after every core reset and on CTRL.CLEAR. A clear writes zero to every address
of all 16 partition banks at once and takes 256 cycles.

A macro is enabled only for an access whose data is used. A shot reads only the words of its cells
with a weight above zero, so a shot with ``fx = 0`` reads no column ``c0 + 1`` and one with
``fy = 0`` no row ``r0 + 1``. The deposit cell always has a weight of 16 x 16 or more, so it is
always among the cells read. A word that is not read is not selected either, so its capture
register's old contents never reach the sum. The wrapper keeps A_REN at the inverse of A_WEN.
Holding both low with A_MEN would save the macro's idle-edge energy (0.53 pJ with A_WEN high,
0.31 pJ with A_REN high, at the typical corner), about 0.04 mW a macro, but the power analysis
weighs the macro's access energies by the product of the three enables' probabilities, and with
all three correlated it then counted a third of the real accesses. We keep the figures
comparable with release 1.1 instead.


Shot pipeline
-------------

The dispatcher issues at most one shot a cycle, in order. A shot issues when every partition that
holds one of its four cells last took a shot at least two cycles earlier and the output queue has
a credit. Every shot holds its partitions for exactly two cycles.

The shot's heat is formed in two 16 x 8 products when the dispatcher's candidate register takes
the shot, and the halves are added at issue. A HEAT_GAIN write forms a waiting candidate's products
again in the next cycle, and issue waits for that cycle, so every shot issued after the write's
core access uses the new gain.

.. list-table:: Shot latency, cycles after issue
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - issue register in the dispatcher, shot word written into the word store
   * - 1
     - link repeater
   * - 2
     - partition command register
   * - 3
     - bank reads, all needed banks at once
   * - 4
     - read data captured beside the macros
   * - 5
     - forwarding and lane select
   * - 6
     - weights and deposit add, deposit enters the pending entry
   * - 7
     - partition sum register
   * - 8
     - link repeater
   * - 9
     - partials in the top
   * - 10 to 14
     - sum, T, table read, interpolation with the dose field read from the word store in cycle 12,
       dose multiply
   * - 15
     - output queue entry and shot_out_valid

A shot leaves 15 cycles after issue when shot_out_ready is high, against the limit of 16. Every
link has the same number of stages, placed along the wire by distance, so the partials of one shot
reach the top in one cycle whichever partitions hold it.

The output queue has 20 entries. A credit is taken at issue and returned when the entry leaves, so
the credit loop is the 15-cycle latency plus the registered ready and the return, 17 cycles, and 20
credits keep issue going at full rate.

A shot's word does not travel with it. At issue it is written into the word store in
``rhc_dose_scale``, a ring of 19 entries, each behind its own clock gate. In cycle 12 the dose
field is read into the stage-13 register for the multiply. In cycle 14 the new dose (the
temperature under READOUT) is written back into the dose field of the same entry, which has a
second clock gate and a two-way select for this, so the output queue keeps only time stamps. Each queue place and the port register also keeps a
flag, set when the 16-bit difference of the cycle counter and its stamp returns to 0, which no shot
shows before the counter wraps, so that a latency of 65,536 cycles or more reads 0xFFFF. When
the port register takes a queued shot it takes the whole word from the store. A shot that goes
straight into a free port register takes its new dose from the pipeline, because its write-back
lands at that same edge. The write-back entry comes from a counter of the shots in cycle 14. It is
the release entry plus the queue's count, and an issue writes 1 to 15 entries past it, so an issue
and a write-back never meet in one entry. A shot holds its entry from issue until the port
register takes it. With 20 credits at most 20 shots are issued and not yet sent, and whenever 20
are, one of them is in the port register, whose entry is already released. So at most 19 entries
are held at an issue. Assertions fire if an entry is written before the port register has taken
its shot, released before its issue, or written at issue and write-back together, and if the
write-back counter differs from the release pointer plus the queue's count. The store replaced a
14-stage delay line of the whole word, which shifted 896 flops every cycle.

Deposits
~~~~~~~~

A deposit is written in the first cycle after the deposit add in which its bank is not read. A
partition takes a shot at most every other cycle, so a bank is read at most every other cycle and
is free in the cycle after each read. A deposit is therefore always written before the next one
arrives, and each bank holds one pending entry. An assertion in ``rhc_bank`` fires if a deposit
arrives before the previous one was written.

A shot can read a word before an earlier deposit into it is written, or after it is written but
before the read data shows it. The forwarding stage therefore compares the shot's cells with the
bank's last two deposits, written or not, newest first, and takes the deposit's value in place of
the array data. A step or a clear empties this history. With this, a shot reads the grid after
every earlier shot's deposit and before its own. The address that the forwarding compares comes
from the shot unit's access stage, which the next shot loads two cycles later at the earliest, after
the compare. The deposit's own address and lane travel with the shot from the access stage on. The
history's entries load only with a deposit, and its valid flags stay on the free clock, so that a
step, a clear or a reset empties it.


Diffusion step
--------------

After a shot with ``last`` set, the dispatcher stops issue and pulses ``step_start`` to all four
partitions on the same cycle, no earlier than 10 cycles after that shot's issue, when its deposits
are written. The partitions run in lockstep and sweep rows j = 0 to 128 (row 128 lies outside and
reads as zeros). Sweep j reads row j in word order 0, 7, 1, 2, 3, 4, 5, 6, one word a cycle at
four cells, and the new row j-1 is written one sweep later. Row j-1 is read again in the same
sweep from its own two banks, which no other access of the sweep uses, so each word's centre
comes from its own bank's capture flops and its east and west cells from the other bank's (see P1
under Release 1.6). Only the north row j-2 is held in flops, a line buffer of eight words that
each load the centre word when it is used.

Edge cells leave from the capture flops, lane 0 of word 0 to the lower stripe and lane 3 of word 7
to the higher one. The top relays them through exactly four registers, so an edge cell reaches the
neighbour's input register 6 cycles after its capture. Because words 0 and 7 come first in each
row, the earliest use is 7 cycles after the capture. Column 31 of row j-1 is captured in the second
slot of sweep j-1 and used by the higher stripe in the cycle after it captures word 0 of row j.
The other direction has 9 cycles. The input register therefore holds each edge cell until the
next one arrives, and the partition asserts that every edge cell has arrived before its use. For
stripe 0's lower side and stripe 3's higher side the top feeds zeros with the same timing.

.. list-table:: Step length at four stencil cells
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - last shot's issue to step_start, deposits written
     - 10
   * - step_start through the link repeater into the partition
     - 2
   * - sweeps 0 to 128, eight words each
     - 1,032
   * - writes of the new row 127, one sweep later
     - 8
   * - last write to step_done, link repeater, dispatcher (estimate)
     - 4
   * - total, STEP_CYCLES
     - 1,056

The step is stable for K up to 64. From release 1.1 the DIFFUSION register holds at most 64, and
a write of a larger value sets 64. In release 1.0 it holds any value of [7:0], and a larger K makes
the step oscillate until the grid saturates. The change is made as an ECO on release 1.0's routed
top (see Release 1.1 ECO).

The limit is 1,100 cycles, which leaves 44. At ``STENCIL_CELLS = 2`` a word takes two cycles and
the step is about 2,096 cycles against 2,200.


Clear
-----

A write of CTRL.CLEAR stops issue before the next shot. The dispatcher waits for the deposits of
shots already issued and for any step that is running or owed to a last shot already issued, then
pulses ``step_clear``. After the 256-cycle clear it acknowledges the register write and resumes
issue. Shots still in the buffer stay there and see the cleared grid. STATUS.IDLE lets the host
drain the buffer first when it wants every earlier shot on the old grid.


Sustained rate
--------------

The rate is measured on the stated workload: groups of 4,096 shots, shot n in stripe ``(n & 3)``
at a uniformly random place within it, ``last`` on the final shot of each group, input always
valid and output always ready. The rate is shots over cycles from the first input transfer to the
last output transfer, over at least three groups.

A shot reaches into a neighbouring stripe when it lies within half a cell of the stripe's edge. Such
a shot meets the previous or the next shot in that partition and costs one stall cycle. This is 1
in 32 shots in stripes 1 and 2 and 1 in 64 in stripes 0 and 3, 3/128 on average.

.. list-table:: One group in steady state, four stencil cells
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - 4,096 shots at one a cycle
     - 4,096
   * - stalls, 3/128 of the shots
     - 96
   * - step
     - 1,056
   * - total
     - 5,248
   * - rate
     - 0.78 shots a cycle

The target scales with ``STENCIL_CELLS``:

.. code-block:: text

   target = 4,096 / ((4,096 / 0.75) - 1,100 + (4,400 / STENCIL_CELLS))

This is 0.75 at four cells, against our 0.78, and 0.62 at two cells, against 4,096 / (4,192 + 2,096)
= 0.65. Note that a window of N groups holds N - 1 steps, because the last group's step ends after
the last output. Over three groups the measured rate reads about 0.84, and it approaches 0.78 as the
run grows. At the 137.5 MHz core clock, 0.78 and 0.65 shots a cycle are 107 and 89 million shots a
second.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Clock
     - Source
     - Period
     - Modes
   * - core_clk
     - PLL output ``u_pll/CLK_OUT`` through the scan mux
     - 7.273 ns, 137.5 MHz (ratio 11 / 2), timed at 6.154 ns in the four-bank levels
     - func
   * - ref_clk
     - port ref_clk, PLL reference and register port
     - 40 ns
     - func, shift
   * - scan_clk
     - port scan_clk, replaces core_clk in test mode
     - 40 ns
     - shift

core_clk and ref_clk are asynchronous. At the partition the clock port is ``clk``. The scan mux
(``u_core_clock_mux``, select test_mode) is the only test cell in the core clock path.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core flops on core_clk, reference flops on ref_clk
   * - shift
     - 1
     - 1
     - core flops on scan_clk, reference flops on ref_clk

PLL ratio
~~~~~~~~~

The PLL multiplies the reference by FB_DIV and divides by OUT_DIV, so the core period is the
reference period times OUT_DIV / FB_DIV. Both are parameters of ``rhc_top`` (``FB_DIV``, 1 to 63,
and ``OUT_DIV``, 1 to 3), and the top ties the PLL's divider pins to them. The dividers are
therefore static, also while the PLL is in reset. The parameters default to the macros
``RHC_PLL_FB_DIV`` and ``RHC_PLL_OUT_DIV`` of ``rtl/rhc_pll_ratio.svh``, which hold 11 and 2
unless they are defined beforehand. Every top ties 11 and 2, so the core runs at the required
137.5 MHz. Synthesis, the testbenches and sign-off read the same header,
and each also takes the defines of the design description, where a description gives any.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 18 22 24 36

   * - Grade
     - FB_DIV / OUT_DIV
     - core_clk
     - Built from
   * - this tree, every top
     - 11 / 2, the defaults
     - 137.5 MHz, 7.273 ns
     - this tree
   * - releases 1.3 to 1.6
     - 13 / 2
     - 162.5 MHz, 6.154 ns
     - their commits, by ``make release``
   * - release 1.2
     - 11 / 2
     - 137.5 MHz, 7.273 ns
     - its commit, by ``make release RELEASE=1.2``

The constraints of each level state the timed period once, in ``constraints/rhc_stripe.func.sdc``
and ``constraints/rhc_top.period.sdc`` (6.154 ns) and in the two-bank grade's files (7.273 ns),
and derive every budget from it. The partition has no PLL,
and its design description states the core period.

Forwarded clocks
~~~~~~~~~~~~~~~~

The neighbours take the core clock from two ports: core_clk_out on the notch wall for the shot
formatter, and core_clk_out_in on the west edge, among the shot input pins, for the shot source.
Port budgets count from the reference pin that the interface specification names, while a
neighbour's flops see the forwarded clock one tree of its own after our pin. Each forwarded clock
therefore leaves its pin ahead of that pin's arrival by a lead that the neighbour matches with its
own insertion. The interface specification states the leads at each corner in its section Forwarded
clocks. The layout holds them within 0.03 ns, and with on-chip variation of the line the neighbour
counts 0.10 ns.

Both clocks are tapped at the scan mux output, ahead of the core tree, so in shift mode they carry
scan_clk. A tap buffer beside the mux keeps the load off the tree's root. core_clk_out_in's line
runs north along the spine and then west to its pin, with repeaters 900 um apart. core_clk_out's
line is one 1.45 mm run from its tap, with no repeater. Each line ends beside its pin in a
receiver, a trim stage of four cells and the port buffer, and each is a generated clock on its
port in every mode.

The interface's leads shrink 2.36 times from the slow to the fast corner, and our tree to the
shot_out_* registers about 2.2 times. The lead is the tree less the line, so the line must shrink
less than the tree, near 1.95 times for core_clk_out. Buffers shrink about 2.5 times and wires
about 1.3 times, since sign-off's extraction scales only the capacitance (1.12 slow, 0.88 fast).
With a repeater, core_clk_out's line was 12% wire at the slow corner and shrank 2.25 times, and no
sizing brought its fast lead inside (runs r28, r29 and r32). Without it the wire takes 17% at the
slow corner and 28% at the fast one, and the line shrinks 2.15 times (run r33).

The lead is the top's insertion at the reference pin less the line's delay. The tree's depth
follows the partitions' insertion, which the top balances against its own flops, so in release
1.3 the core tree hangs behind a root delay: a chain of up to four buffers beside the mux, behind
the taps, of three sizes, about 0 to 0.5 ns at the slow corner. After the tree is built the chain's
length and size and each line's repeaters and port buffer are chosen together, for the smallest
largest miss of the leads at the slow and the fast corner. With no stage the mux drives the tree
as in release 1.2. A shorter partition tree then takes a longer chain, where before the lines had
to absorb it alone and ran out of range (run r22). A partition tree much slower than release
1.2's would still be beyond it, since the chain can only add delay.

From release 1.5 the lines are trimmed without routing any long net again. Each cell of a line's
trim stage fills one 3.84 um slot, as sg13g2_buf_4, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1
do, or leaves the rest of it to fill, as sg13g2_buf_1 and sg13g2_buf_2 do. At the stage's light
loads the buffers shrink 1.85 to 2.05 times from slow to fast and the delay cells 2.1 to 2.2 times,
so the four cells set the line's delay in steps of a few picoseconds and its shrink over about
0.03 ns at the fast corner. A laid stage whose leads all lie within 0.01 ns of the interface's is
kept, since a swap's route moves a lead by up to 0.03 ns through the nets beside the stage (run
r43). The stage adds 0.4 to 0.9 ns at the slow corner, which the root delay
gives back to the tree, so the chain may take up to eight stages. The tree step prices the lines on
Metal4, where their long runs lie, and sizes the chain, the repeaters, the port buffers and the
stage's first masters together. On the routed layout the trim reads sign-off's extraction at the
slow, typical and fast corner, takes for each stage the masters with the smallest largest miss of
the interface's leads, swaps them in place and routes again only the stage's own nets. The root
delay, the taps, the repeaters, the long runs and the port buffers keep their wires (run r41).

The tree step works with placement parasitics, which read the lines differently from extraction.
Its targets are the interface's leads less the difference that the forwarded-clock check measured
on the routed top, at each corner. That difference moved by up to 0.05 ns between floorplans (runs
r26 and r28) and by up to 0.04 ns between two builds of run r41, so it is measured again on the
routed top whenever the partition's views or the top's floorplan change, and the targets are set
from it. The trim stage takes out what is left. The interface's figures are the extracted ones,
and the forwarded-clock check holds every rebuild to them at the slow, typical and fast corners.

Resets
~~~~~~

- The core reset is core_rst_n low, or LOCK low in func mode. It is asserted asynchronously and
  released through ``rhc_reset_sync`` on core_clk. The partitions get it as a synchronous
  ``rst_n`` from the top's synchronizer. After every core reset the dispatcher clears the grid.
- The reference reset is ref_rst_n, released through ``rhc_reset_sync`` on ref_clk. It resets the
  register port and PLL_CTRL, and never the PLL or the core.
- The register port's holding flops for address, write flag and write data have no reset, so a
  core-register write that ref_rst_n interrupts happens completely or not at all. After ref_rst_n
  the port takes no new core request until the crossing's acknowledge has returned low.
- A write of PLL_CTRL.RESET gives the PLL a RESET pulse of 16 reference cycles, after which it
  locks again by itself. A level bit could hold the core in reset while a core-register request
  waited for it, with no way to release it through the port.

What each reset does alone is specified in the interface specification, section Resets.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

The design is full scan with 11 chains at the top. Chains never mix clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Flops
     - Shift clock
   * - 0 to 7
     - partitions, stripe s on chains 2s and 2s+1
     - scan_clk
   * - 8, 9
     - top core flops
     - scan_clk
   * - 10
     - reference-domain flops
     - ref_clk

Scan controls the PLL's outputs, CLK_OUT through the scan mux and LOCK through a control-point flop
in test mode. It observes the PLL's inputs (RESET, FB_DIV, OUT_DIV) through observe flops on
ref_clk. The macros are held disabled in test mode so that shift never disturbs their contents.

Clock gates are ``sg13g2_slgcp_1`` behind ``rhc_clock_gate``, with the test enable on scan_en, so
that shift clocks every flop. Each gate serves one enable group, every gated flop is an ordinary
flop of the library that the flow swaps for its scan twin and puts on a chain, and the enable
comes from a register or a port with a short cone, because sign-off times it against the gate's
clock at every corner. A flag that a step, a clear or a reset must clear stays on the free clock,
or has that condition in its gate's enable.

.. list-table:: Clock gates by enable group
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Registers
     - Enable
   * - rhc_stencil
     - sequencer and slot tokens
     - a step or clear starting or running, a token in flight
   * -
     - lanes, write-delay chain, neighbour cells, edge holds and outputs
     - step running
   * -
     - north line buffer words (one gate each)
     - the word's load
   * - rhc_shot_unit
     - access, capture, forward and row-sum stages
     - the previous stage's valid
   * -
     - partial sum
     - row sum valid, or a sum to return to zero
   * - rhc_bank (x4)
     - read capture
     - a read in the previous cycle
   * -
     - deposit history
     - deposit valid
   * - rhc_stripe
     - command, edge and configuration input registers
     - their port valids, step_start
   * - rhc_shot_buffer
     - capture registers, one skid slot a macro, head word
     - a read issued, a slot's load, the head moving
   * - rhc_dispatch
     - candidate, heat product and command groups
     - head taken, head taken or a HEAT_GAIN write while a candidate waits, issue
   * - rhc_stripe_link
     - command, edge and partial stages, per stripe and stage
     - the previous stage's valid
   * -
     - DIFFUSION copies
     - a change of DIFFUSION
   * - rhc_dose_scale
     - word store entries, partials, stages 10 to 14, dose table entries
     - issue into the entry, a partial's valid, the previous stage's valid, a table write
   * - rhc_out_queue
     - entries
     - the entry's write

Wide buses that cross the die (the command fields, the partials and the edge columns) hold their
value in the top's link stages while their valid is low, and the top's sum masks each partial with
its valid. A partition's partial sum and edge outputs still read zero when their valid is low, as
the interface specification states.


Floorplan
---------

Partition
~~~~~~~~~

The partition has two banks on top (R0, pins down) and two below (MX, pins up) around one logic
band. The bank ports, the shot unit, the line buffers and the stencil lanes sit in the band. Lane k
of every bank lies over the same quarter (196 um) of the macro width. All pins sit on the east
edge at the band's height. The partition routes Metal1 to Metal5, with its grid on Metal5 and
TopMetal1 and its supply pins on TopMetal1.

Utilization is standard-cell area over the core less the macro footprints, 52% +- 1 on the routed
partition. It counts every cell but fill, taps and end caps, so the clock tree, hold buffers and
antenna diodes are in it. These add about 10% to the synthesized cell area (305,358 to
338,213 um2 in run r11), so the floorplan script sizes the band from the synthesized netlist, with
scan flops at their scan size, times 1.10. At placement the same outline reads about two points lower, and the
placement check holds it to 50% +- 1.

.. list-table:: Partition outline (run r11)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - one macro, 784.48 x 118.78 um
     - 93,181 um2
   * - four macros
     - 372,722 um2
   * - synthesized cells, scan flops at their scan size
     - 305,358 um2
   * - routed cells, planned at x 1.10
     - 335,894 um2
   * - free area at 52%
     - 645,950 um2
   * - core width: two macros, a 9.6 um gap and a 36 um pin strip
     - 1,614.72 um
   * - core height: 1,018,672 um2 over that width, rounded up to 167 rows of 3.78 um
     - 631.26 um
   * - die with one row and six sites of margin
     - 1,620.48 x 638.82 um (1,035,195 um2)
   * - routed cells and utilization (placed)
     - 338,213 um2, 52.3% (50.4%)

Top
~~~

The top is L-shaped. The shot formatter that we feed sits in the notch at the north-east corner.

.. code-block:: text

   y (um)
   1678 +------------------------+-------+ . . . . . . . . . . . . . . . +
        | shot buffer, 4 macros  |       |    notch (shot formatter)     |
        | shot input pins and    | spine | <- output pins, core_clk_out  |
        | core_clk_out_in, west|       |                               |
   1300 +------------------------+       +-------------------------------+
        | stripe 1 (R0)          | (top  | stripe 2 (MY)                 |
    659 +------------------------+ logic)+-------------------------------+
        | channel                |       | channel                       |
    639 +------------------------+       +-------------------------------+
        | stripe 0 (R0)          |  PLL  | stripe 3 (MY)                 |
      0 +------------------------+-------+-------------------------------+
        0                      1620    2012                           3633 x (um)

- The spine is 391.68 um wide. It holds the dispatcher, the dose scaling and the output queue at its
  north end beside the output pins on the notch wall, the stripe links along its length, and the
  PLL at its south end with its pins facing north.
- The stripes lie in column order 0, 1, 2, 3 around the spine, so each edge-column link is a short
  hop across a channel or across the spine. Stripes 2 and 3 are mirrored (MY), so every partition
  has its pins on the side that faces the spine.
- Stripes 1 and 2 are nearer the dispatcher than 0 and 3. Every link still has the same number of
  stages, and the stages are placed by distance.
- The channels between stripes 0 and 1 and between stripes 3 and 2 are plain and at most 50 um
  wide. They are 20 um.
- The PLL (200 x 150 um) abuts the south edge by its pads. Its 25 um halo carries no signal
  routing, and only its own VDDA and VSSA straps run above it.
- The top routes to TopMetal1, with power on TopMetal2 joined to the partitions' TopMetal1 pins by
  vias.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Edge
   * - shot_in_valid, shot_in_ready, shot_in_data, core_clk_out_in
     - west, beside the shot buffer
   * - shot_out_valid, shot_out_ready, shot_out_data, core_clk_out
     - the notch's east-facing edge
   * - reg_*, ref_clk, core_rst_n, ref_rst_n, scan_clk, scan_en, test_mode, scan_in, scan_out
     - north, over the west strip and the spine
   * - VDDA, VSSA
     - south, the PLL's two pads

.. list-table:: Top outline (run r11)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - bounding box, 3,632.64 x 1,678.32 um
     - 6,096,732 um2
   * - notch, 1,620.48 x 378.00 um
     - 612,541 um2
   * - L-shaped outline
     - 5,484,191 um2
   * - height: two partitions and a 20 um channel, a 20 um channel above them, two shot buffer
       macros and a 120 um logic band, in whole rows
     - 1,678.32 um
   * - spine, from the top's own cells at 55% with placement growth
     - 391.68 um
   * - top standard cells at placement, scan flops included
     - 449,617 um2

The spine is as wide as the top's own cells need at 55% of the spine less the PLL and its halo,
plus the shot buffer's logic band. The PLL with its halo (250 um) fits inside it.


Derivative top with the notch at the north-west
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second writer places the shot formatter at the north-west corner. For it the same RTL (module
``rhc_top``) and the same hardened partition, with the same final DEF and GDS, are laid out as a
second top level, ``rhc_top_nw``. Its outline is ``rhc_top``'s mirrored about the vertical axis,
and its locked limits are ``rhc_top``'s, outline included. It departs from the notch at the
north-east that the requirements' floorplan describes only in the corner: the channels, the
routing layers, the PLL's halo and pads, the port budgets and the forwarded clocks' leads hold as
for ``rhc_top``, so one neighbour design serves both writers.

.. code-block:: text

   + . . . . . . . . . . . . . . +-------+------------------------+
   |    notch (shot formatter)   |       | shot buffer, 4 macros  |
   |  output pins, core_clk_out  | spine |  shot input pins and   |
   |  on the west-facing wall -> |       |  core_clk_out_in, east |
   +-----------------------------+       +------------------------+
   | stripe 2 (R0)               | (top  | stripe 1 (MY)          |
   +-----------------------------+ logic)+------------------------+
   | channel                     |       | channel                |
   +-----------------------------+       +------------------------+
   | stripe 3 (R0)               |  PLL  | stripe 0 (MY)          |
   +-----------------------------+-------+------------------------+

- The east column holds stripes 0 and 1 and the shot buffer above them, and the west column holds
  stripes 3 and 2 under the notch. Stripes west of the spine are placed R0 and those east of it MY,
  so every partition's pins face the spine, as in ``rhc_top``. The spine lies at the same x in
  both tops.
- The shot buffer's macros are mirrored with the outline (MY above the band, R180 below it), and
  the capture strips and rows follow each macro's pin edge.
- The shot input pins and core_clk_out_in are on the east edge at the shot buffer's band. The
  corrected output and core_clk_out are on the notch's west-facing wall, at the spine's north
  end. Register, clock, reset and test pins are on the north edge over the spine.
- The PLL is not mirrored. It stays R0 at the spine's south end with its pins facing north, and
  VDDA and VSSA come from two pads on the south edge beside it, as in ``rhc_top``. Its Metal2
  corridors and the clock root are taken from its placed pins, so the clock root stands at the
  same x in both tops, 20 um east of the spine's centre line.
- The shot input region, the output queue's region, the lead room beside core_clk_out_in's pin,
  the plain channels and the PLL halo's blockages are drawn from the same figures, mirrored.

Both tops are built by the same scripts. The notch's corner (``NOTCH_CORNER``, ``ne`` or ``nw``)
is the setting that differs, and the derivative is a variant of the top's flow with results of its
own. The outline script mirrors the polygon, and the floorplan and pin scripts place every
partition, macro, region and pin from the polygon and the masters' sizes, with the side of each
interface taken from the corner. Every later script finds its objects by query (the ports, the
port registers, the PLL, the mux and the spare groups). Each forwarded clock's tap stands off the
mux toward its own pin, whichever side that is. The clock tree step's lead targets are measured on
``rhc_top`` and serve both tops, since the lines have the same length in both within the tap's
offset, and the trim on each routed top takes out what is left.

.. list-table:: What the mirror keeps
   :header-rows: 1
   :widths: 40 60

   * - Item
     - rhc_top_nw against rhc_top
   * - Partial results, 16-cycle bound
     - the latency is set by the stage count, not by distance: one link stage each way, and a
       shot leaves in cycle 15. Each stage keeps at least 2.87 ns of setup at the slow corner in
       ``rhc_top`` (run r38), with the dispatcher 834 um from stripe 0's command stage and
       1,129 um from stripe 3's
   * - Edge-column links
     - the edge pins sit on the partitions' spine-facing edges, so every hop runs along or across
       the spine, pin to pin: 0-1 about 430 um, 1-2 about 580 um (345 um across the spine) and
       2-3 about 910 um (run r36)
   * - Forwarded clock lines
     - core_clk_out runs north along the spine to the west-facing wall, core_clk_out_in north
       along the spine and then east to its pins, each within the tap's 40 um offset of its length
       in ``rhc_top``
   * - Shot input to the dispatcher
     - from the east edge through the input region and across the band to the spine's north end,
       the same distance
   * - Static IR drop
     - sign-off feeds every TopMetal2 strap over its whole length, since the straps are the top's
       supply pins, so no drop depends on the side. Above the notch's floor the band's straps end
       at the notch wall and reach one die edge, the west one in ``rhc_top`` and the east one in
       ``rhc_top_nw``; the integration notes give their ends

The rows, tracks and strap offsets are not mirrored with the outline, so the placer and router
find their own solutions, and the derivative is signed off on its own like ``rhc_top``.

Timing budgets
--------------

SRAM read path
~~~~~~~~~~~~~~

The macro's read data comes 5.2 to 5.4 ns after its clock at the slow corner (1.08 V, 125 C),
depending on clock slew and load. Every A_DOUT goes straight into a flop beside the macro.

.. list-table:: Read path at the slow corner
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - 7.273 ns
     - 6.154 ns
   * - period
     - 7.273
     - 6.154
   * - setup uncertainty, PLL jitter included
     - -0.220
     - -0.220
   * - A_CLK to A_DOUT, worst slew and load
     - -5.400
     - -5.400
   * - 5% late derate on that arc
     - -0.270
     - -0.270
   * - wire from A_DOUT to the flop (estimate)
     - -0.030
     - -0.030
   * - setup of a scan flop at the slow corner
     - -0.350
     - -0.350
   * - left for clock skew between the macro and its flops
     - 1.003
     - -0.116

At 6.154 ns the read does not fit the period, so each macro is clocked ahead of its capture flops
by a lead that is part of the clock structure. The capture flops sit behind their own clock gate
(a read in the previous cycle), and after the tree is built the macro's A_CLK is moved onto the
net that clocks that gate. The macro then sees the clock when the gate does, and the capture flops
later by the gate's delay and the gated branch below it. We ask at least 0.20 ns of lead at the
slow corner, the 0.116 ns above and 0.084 ns for the flops' spread around their branch and the
estimates, and at least 0.05 ns at the fast corner, where the read has over 3 ns to spare. The
gate and one or two buffer levels give about 0.4 to 0.6 ns at the slow corner (est.).

The paths into the macro pay the lead wherever their launching flops are clocked later than the
capture gate, which is the normal case: the tree builder balances flops, not gate inputs, and the
partitions' command registers sit behind gates of their own. In run r22 these classes kept
+0.707 ns (partition) and +0.298 ns (top, build B) after paying 0.47 to 0.63 ns. We therefore also
bound the lead from above, at 0.80 ns at the slow corner and 0.40 ns at the fast one, which keeps
the address, enable and write data classes inside the period by those runs' figures. The lead
check (``scripts/sram_leads``, a step of ``make signoff``) measures the lead of every macro on the
routed layout with sign-off's extraction at both corners, fails outside these bounds, and reports
what the paths into the macros keep in setup and hold.

Each capture flop is moved to the x of its own A_DOUT pin before legalization, even bits in the row
beside the macro's pin edge and odd bits in the next, since 64 scan flops (16.8 um each) are wider
than the macro (784 um, pins 11.24 um apart). Any buffer that placement repair put on the read net
is taken off. In run r22 a top capture flop sat along the 784 um strip far from its pin, behind
0.34 to 0.41 ns of buffers.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay from CLK_OUT to any flop or SRAM clock pin is at most 5.1 ns across both
levels. We split it as 3.0 ns in the top, up to the partitions' ``clk`` pins, and 2.1 ns inside a
partition. The top tree balances the partitions' ``clk`` pins against its own flops using the
partitions' clock latency from their timing views. The clock gates are on these paths and count in
the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Budget
     - Expected
   * - top, CLK_OUT to partition clk pins
     - 3.0 ns
     - about 2.0 ns over 3 mm from the PLL to the far shot buffer macro (estimate)
   * - partition, clk pin to flops and macros
     - 2.1 ns
     - about 1.6 ns for 2,300 flops at a fanout of 8 (estimate)
   * - total
     - 5.1 ns
     -

Ports
~~~~~

Port delays count from the clock pin of the register whose arrival lies nearest the mean arrival
of every register of their clock at the level, as sign-off counts them, so insertion delay does not
eat into them. For core_clk that is the reference pin of the interface specification, section
Forwarded clocks. The registers of one interface sit within 300 ps of the mean. The top's budgets
are the specification's limits.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Outside
     - Share
     - Left inside
   * - shot_in_data, shot_in_valid
     - 3.3 ns in
     - 54%
     - 2.63 ns
   * - shot_in_ready
     - 3.3 ns out
     - 54%
     - 2.63 ns
   * - shot_out_data, shot_out_valid
     - 2.9 ns out
     - 47%
     - 3.03 ns
   * - shot_out_ready
     - 2.9 ns in
     - 47%
     - 3.03 ns
   * - reg_* (ref_clk, 40 ns)
     - 20 ns
     - 50%
     - 19.78 ns
   * - scan_in, scan_out (40 ns)
     - 12 ns
     - 30%
     - 27.78 ns

"Left inside" is the period less the 0.22 ns uncertainty and the outside delay. The neighbours'
flops meet these budgets through the forwarded clocks' leads. The register and scan ports have no
forwarded clock, so their budgets count from a pin near the mean arrival, one tree after the clock
pin: 0.49 ns after ref_clk and 3.34 ns after scan_clk at the slow corner, 0.22 and 1.38 ns at the
fast one (run r11). A host or tester sees its share of the budget shortened by that arrival.

Every partition input goes into a flop and every output comes from one, and the top's link
repeaters sit near the partition pins. The partition's budgets are therefore plain shares of the
period, set in its own constraints.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Inside
     - Outside
   * - cmd_*, step_start, step_clear, edge_*_in_*, cfg_diffusion
     - 40% (2.46 ns)
     - 60% (3.69 ns)
   * - sum_*, step_done, edge_*_out_*
     - 40% (2.46 ns)
     - 60% (3.69 ns)
   * - rst_n, with its buffer tree inside, and in the layout scan_en and test_mode
     - 60% (3.69 ns)
     - 40% (2.46 ns)
   * - scan_in, scan_out (scan_clk, 40 ns)
     - 40%
     - 60%

The shot ports' absolute budgets are the specification's and did not move with the period, so
their share of it grew and the inside shrank by 1.12 ns. Their registers sit at the west end of the
shot buffer's band and beside the notch. The deepest port paths are the ready inputs and the valid
inputs into the credit and queue counters: in run r22 shot_in_valid reached its register through
5 cells (+0.587 ns) and shot_out_ready reached ``u_out_queue.count[5]`` through 12 (+0.313 ns,
about +0.24 ns on sign-off's extraction). We keep them as they are and hold them by sign-off's port
budgets. Registering shot_out_ready first would lengthen the credit loop by a cycle, which the
output queue's 20 credits cover, and is the change to make if these paths fail.

The word store's read into the output register decodes the 19-entry release pointer into selects
and missed by nothing in run r22's build B (+0.094 ns on the flow's extraction, about +0.02 ns on
sign-off's). The two ways out were estimated there: a buffer on each decoded select (19
sg13g2_buf_8, about 450 um2) or a one-hot release pointer (14 more scan flops and no decode, about
890 um2, and an RTL change). We keep the binary pointer and let the flow's repair buffer the
selects, which it does once the path is critical, and take the one-hot pointer only if sign-off
misses: the class kept +0.560 ns in run r26 with three repair buffers on the path.

Bounds on the crossings and asynchronous inputs (the resets, LOCK and the register port) are 95%
of the core period, 5.846 ns, so that a path that meets one stays under a period with the 5% late
derate on it.

Sign-off holds scan_en constant in both modes. It changes only between shift and capture, a 40 ns
scan cycle apart, and in the layout's constraints it is timed within one core period with 10% of
it outside, far tighter than that use and with no exception. At 40% outside it missed by 0.025 ns
in run r22, because the partitions' clock pins see the clock 1.2 to 1.55 ns before the top's own
flops.

Flat timing with extracted parasitics across both levels checks the sums.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail. Because the drops of the two levels add, we split it as 1.0% (12 mV) in
the partition and 1.0% in the top, for VDD and VSS alike.

The PLL's VDDA and VSSA carry 4 mA from two pads on the south edge over TopMetal2 and are held to
the top's 1.0%. TopMetal2 has 0.0145 ohm a square. A 10 um strap from a pad to the PLL's pin is at
most 200 um, 20 squares or 0.29 ohm, so even one pad alone drops 1.2 mV (0.1%). The strap also
carries 4 mA far below the layer's current limit of 16 mA per um of width.


Power
-----

Power is read on the bench's whole workload run, in functional mode at the typical corner, with
the signed-off period and no window. The partition's figure comes from its own netlist in the top
bench, and the top's counts each partition at that figure and the PLL at 4.8 mW. From release 1.2
the partition draws at most 23.9 mW and the whole design at most 141.6 mW, 10% below release 1.0's
26.6 and 157.4 mW.

In release 1.1 the registers' internal power and the clock network were 60% of the partition's
power and the shot buffer's SRAMs 27% of the top's own. So we stop the clock of every register
group that holds its value for cycles of the workload (see Scan and clock gates), keep the shot
word in a store instead of a delay line (see Shot pipeline), enable a macro only for a used access
(see Memories and bank mapping), and hold the wide buses that cross the die while their valid is
low. The breakdown by class and unit, and each change's estimated and measured saving, are in the
run record of release 1.2.

Run r57 gives 18.76 mW a partition and 110.3 mW for the whole design at ``rhc_top`` (two-bank
grade 15.39 and 93.0 mW), on the workload at the typical corner and the timed period. At 162.5
MHz (release 1.3, run r32) the partition drew 15.688 mW and the whole design 102.957 mW,
inside the same goals; release 1.2's 13.508 and 89.079 mW at 137.5 MHz come from run r30, its
rebuild. Every unit rose by 10 to 20%, close to the clock's ratio of 1.18, since the same workload
runs in fewer, faster cycles; the PLL's 4.8 mW is a fixed figure in both:

.. list-table:: Power by unit on the workload, typical corner (runs r30 and r32)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Change
   * - partition: bank SRAMs
     - 7.268
     - 8.458
     - +16.4%
   * - partition: bank, shot unit, line buffers, stencil
     - 4.625
     - 5.356
     - +15.8%
   * - partition: clock tree
     - 1.469
     - 1.712
     - +16.6%
   * - partition: ports and other
     - 0.146
     - 0.162
     - +11.0%
   * - partition, each
     - 13.508
     - 15.688
     - +16.1%
   * - top: shot buffer SRAMs
     - 11.175
     - 13.013
     - +16.4%
   * - top: shot buffer, dispatch, delay line, dose scale, output queue, links, registers
     - 14.557
     - 17.087
     - +17.4%
   * - top: clock tree
     - 4.428
     - 5.245
     - +18.4%
   * - top: ports and other
     - 0.082
     - 0.054
     - -34.1%
   * - four partitions
     - 54.035
     - 62.756
     - +16.1%
   * - PLL
     - 4.801
     - 4.801
     - 0
   * - whole design
     - 89.079
     - 102.957
     - +15.6%

Energy per shot is sign-off's energy of the whole workload over its 12,288 shots (three groups of
4,096): 11,348.7 nJ in 127.40 us for release 1.2 and 11,275.9 nJ in 109.52 us for release 1.3,
so 0.924 and 0.918 nJ a shot. The workload's time includes its reset, steps and drain, so this is
energy per shot of the workload, not of a shot alone. ``make power-report`` with
``POWER_BEFORE`` set to release 1.2's sign-off folder gives the full tables.


RTL freeze
----------

The RTL of both levels is frozen as of the commit that adds this section. The testbench passes
every run on it, with 100% of lines and at least 99.6% of branches covered and the mutant bars met
at both levels. After the freeze an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and its commit names that reason.

Release 1.1 ECO
---------------

Release 1.1 holds DIFFUSION to 64 (see Diffusion step). Release 1.0's layout was frozen, so the
change was made as an ECO on its routed top, while ``make signoff`` still built release 1.0 from
unchanged files. Release 1.2 folds the change into the sources (see Release 1.2). The ECO stage
stays in the tree for the next change, and it last served release 1.1:

- The changes to the RTL, the testbench and the model were one patch. ``make eco-source`` applies
  the patch named by ``ECO_PATCH`` to a copy of the sources under ``build/eco/src`` and makes the
  model's vectors again there.
- The patched RTL is synthesized with the release's script. ``scripts/eco_cone.py`` compares the
  DIFFUSION registers' input cones with the routed top. A net of the new cone that has the same
  function of the same registers as a routed net is taken from the layout, a routed cell of the
  old cone with the same function is kept and rewired, and only the rest is added.
- ``flow/rhc_top/eco.tcl`` (at release 1.1's commit) applied the edits to a copy of the routed database. The new cells are
  legalized next to the registers with every other cell locked, only the changed nets are routed
  again, antennas are checked and the gaps are filled. The flow's own final report and GDS steps
  then finish the database as a second variant of the top's flow. The partitions and their GDS
  are not touched.
- Release 1.1's own configuration signed it off with the top's locked limits, the patched RTL and
  bench, a frozen table against release 1.0 and goals on what the ECO may change.

The cells of the old cone that the new logic no longer read stayed in place without a load, since
no cell of release 1.0 was removed.

Release 1.2
-----------

Release 1.2 has release 1.1's function at the same clock, rate, step time and latency, and draws
less power (see Power). It is rebuilt at both levels from RTL:

- The DIFFUSION limit is part of the RTL, the testbench and the model. Before the power changes,
  these equalled release 1.1's patched copy file for file. The testbench stays release 1.1's,
  unchanged while the design changes for power.
- The reason for this release's RTL changes is a sign-off report: release 1.1's figures (26.6 and
  157.4 mW) fail the new power goals.
- The top's layout and sign-off time the partitions by the views written from sign-off's own
  extraction of the partition, which are the views handed off.
- ``make release RELEASE=1.0`` or ``1.1`` rebuilds an earlier release from its recorded commit in a
  worktree under ``build/releases``, with that commit's own ``make signoff``, limits and bench.

Release 1.3
-----------

Release 1.3 is the 162.5 MHz grade of release 1.2: the same RTL, function, rate, step time and
latency in cycles, outline and power goals, with the PLL at 13 / 2. Release 1.2 is rebuilt from
its commit by ``make release RELEASE=1.2``. What changed:

- The header ties the dividers to 13 and 2, and synthesis takes the design description's defines as
  the benches do.
- The constraints state the core period once per level and derive every budget from it (see
  Ports).
- Each SRAM is clocked from its read capture gate's net, and the shot buffer's capture flops sit
  at their A_DOUT pins (see SRAM read path). ``scripts/sram_leads`` holds every lead to its bounds.
- The top's tree hangs behind a root delay chosen with the forwarded clock lines, and the lines'
  last repeater and port buffer are sized again on the routed layout with its own extraction (see
  Forwarded clocks).
- scan_en is timed in the layout within one core period with 10% outside, and flat timing times it
  in shift from the tester's window that the integration notes state (run r32).
- The PLL's views draw VDDA and VSSA 20 um wide, inside the kit's 30 um for TopMetal2 without
  slits, and the floorplan stops on a wider plain pin.
- The project's activity check covers the top's 123 clock gates and the shot buffer's macros.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

Release 1.4 has release 1.3's function, clock and targets, on layouts of both levels that carry
spare cells. A later fix can then change metal and via masks only. The first such change is made
at once, on the routed top of the base: STATUS[4] DOSE_CLAMPED (interface specification, section
Registers). The plan below was reviewed before the layout work (design review, cases SP-1 to
SP-10).

Spare groups
~~~~~~~~~~~~

Every spare sits in a group. The mix follows the fixes that a register map, a status bit or a
control path needs: a flag flop with its set and clear terms, a decode, a select.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbpq_1
     - 1
     - a register bit, the design's own scan flop with reset
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2, 2
     - decodes, AND and OR terms
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1, 1
     - set and clear terms, a read multiplexer's extra input
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1, 1
     - a select or a hold, a compare or a parity bit
   * - sg13g2_inv_1, sg13g2_buf_2
     - 1, 1
     - polarity, a run of up to the reach
   * - sg13g2_inv_4 or sg13g2_buf_8, in turn
     - 1
     - a longer run or a larger load
   * - sg13g2_tielo
     - 3
     - the 22 low inputs, at the Liberty fanout limit of 8
   * - sg13g2_tiehi
     - 1
     - the flop's reset input

A group is 16 cells and about 195 um2. Every gate input and the flop's D are held low, so every
output is constant, and the tie nets also give an ECO a constant by metal. The gates and ties are
dont_touch, so repair and fill leave them as they are.

The spare flop is a full member of the design's scan and clock structure. It is placed before the
chains are stitched, so the stitch takes it into the nearest chain like any other flop, and it is
left free so that the tree builder takes it as a sink of the core clock. Its reset is held high,
so that it shifts. An ECO that uses it changes only its D and reset pins: the chains, their
lengths, the shift timing and the clock tree stay as the base has them. The cost is clock power:
the clock pin's internal energy and load come to about 3.9 uW per flop at 162.5 MHz on the typical
corner, about 0.1 mW at the top and 0.05 mW in each partition (estimate), inside the power goals.
The other way, a flop with its clock tied and joined to a leaf net by the ECO, saves that but
adds a load to a balanced leaf, whose skew and hold the ECO would have to repair with metal alone,
and a new link in a chain.

Reach
~~~~~

A spare must lie close enough to the logic that it joins for its wires to fit a gate's share of
the period. We give a spare gate's wires 10% of the 6.154 ns period at the slow corner, 0.62 ns:
a fix on a path with less slack needs new placement, not a spare. The wire from the existing logic
to the spare loads the driving gate, and the spare drives the wire on to its load. With a NAND2 X1
as driver, spare and load, the wires add 0.61 to 0.66 ns at 200 um from the Liberty tables, with
the slew that the wire gives the spare and the load, and about 0.55 ns at 180 um. The reach is
therefore 180 um, measured as the Manhattan distance from a standard cell of the level's own logic
to the nearest group's box. A weaker driver (an AOI22 or a rising NOR2 adds 0.88 ns at 200 um)
takes the group's buffer at the far end.

The placement script covers the level's own logic greedily: on a 20 um grid of candidate points
over the logic it takes, again and again, the point whose 180 um diamond holds the most logic cells
not yet covered, until every logic cell is covered. Each group is then placed as one row of cells
on free sites at its point, fixed. Groups go in after the first global placement, ahead of the
stitch, where the logic has its places. The reach check reads the final DEF, prints the number of
groups, their cells and share, and the worst distance with the cell that has it, and fails above
the reach.

.. list-table:: Spare groups of the base (run r36)
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Logic
     - Groups and cells
   * - partition
     - band of 1,620 x 400 um and the 36 um pin strip
     - 21, 336 cells, 1.7% of the level's cells, farthest logic cell 169.5 um
   * - top
     - spine of 337 x 1,686 um, shot input arm, the rows beside the PLL halo
     - 28, 448 cells, 2.3% of the level's cells, farthest logic cell 176.5 um

The partition's outline counts the groups: the band is sized from the synthesized area times
1.115 in place of 1.10, for 21 groups of about 204 um2 over 308,263 um2, and the routed partition
reads 52.3%. At the top the reach needs 28 groups, 2.3% of its cells, above the 1 to 2% that we
aimed at, because its logic is a narrow spine and arm. The README's cell counts give spares apart
from the logic.

The far end of the shot input arm has a group in reach, but its paths (the capture flops at the
SRAM outputs, shot_in_valid to shot_in_ready with 0.23 ns) have no 0.62 ns to give, so a fix there
is not a spare fix. A new bit in a clock-gated group is made from a spare flop on the free tree
with the group's MUX2 holding it on the gate's enable net, one bit to a group. A fix that needs a
bit in every entry of the word store or the output queue (19 entries) is beyond metal.

Metal-only ECO of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS[4] DOSE_CLAMPED is set when the correction clamps a shot's dose to 0xFFFF outside readout
mode, and cleared by any write to STATUS. The clamp is ``dose_shifted[16]`` of the dose scaling, at
the shot's cycle 14, where CTRL.READOUT picks the result. The flag is set at the edge that ends
that cycle. The shot reaches the output port register at that edge and transfers at cycle 15 or
later, so the flag reads 1 no later than the cycle of its transfer. While shot_out_ready holds the
shot back, the flag can read 1 before the shot has left, and a write to STATUS in that time clears
it. A dose of exactly 0xFFFF that was not clamped does not set it. Taking the flag at the output
instead, from a dose field of 0xFFFF, would also flag every full-dose shot at the reset table
(0xFFFF x 0x8000), and carrying a clamp bit through the output queue would take 20 flops.

The RTL, model and testbench change as a patch that the ECO stage applies to a copy, so the base
builds from unchanged files, as release 1.1's did. The new logic, from the spares only:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Function
     - Gates
     - From
   * - set: a valid clamp outside readout
     - 2
     - NAND2 of stage_valid[14] and the clamp net, NOR2 with readout
   * - clear: a write to STATUS
     - 1
     - NAND2 of the write strobe and the STATUS address decode, both in the layout already
   * - next state, set | (flag & ~clear)
     - 2
     - A21OI and INV
   * - flag
     - 1
     - the spare flop, its reset on the core reset net of ``u_regs``
   * - read data bit 4
     - 2
     - A21OI and INV onto the read data register's D, with the layout's read strobe of STATUS

The ECO script finds each net that the change reads by its function: a net of the layout that
equals a new gate's output on every pattern of its inputs (exhaustively up to 16 inputs, or on
4,096 random patterns for the clamp, which the equivalence check then proves) is taken, and the
gate needs no spare. Each remaining gate takes the free spare of its kind that is nearest to the
farthest cell that it joins, and only spares whose tie nets stay below TopMetal1 are taken.

Routing keeps every base layer that the change does not need. The changed nets are routed with
every other signal net held as a special, dont_touch net, so the router neither moves nor routes
it again. A net that gains a load keeps its wires and gets a branch. A net that loses a pin (a tie
net, the old D net of the read data bit) is routed again whole. The nets that the change reads in
the register block and the dose scaling already run on Metal2 to Metal5, and the router routes
anew any changed net that has wire above its top layer, so the change is routed on Metal1 to
Metal5 and holds Cont and TopVia1 to TopMetal2. A first trial on the spare layout of run r35 kept
to Metal1 to Metal3 only when its guides were held there, and then the router still took Metal4
and Metal5 for the branches of those nets. The ECO's sign-off compares the result with the base's
final DEF with ``[frozen]``: the cells and fill (``base_layers``), ports, pins, pin order and
outline, and the held layers. The goal on rerouted nets is derived from the change file (the ECO's
sign-off configuration).

Release 1.5: the fold, the top laid out again and a derivative top
------------------------------------------------------------------

Release 1.5 folds STATUS[4] DOSE_CLAMPED into the RTL, bench and model, as release 1.4's patch
made it, and renames core_clk_out_west to core_clk_out_in. Both levels are laid out again, with
these changes, each made at a cause that a record names.

- Parasitics. The flow's layer and via values are fitted to sign-off's own extraction of routed
  layouts, and its final extraction uses sign-off's rules, so the flow repairs to the slack that
  sign-off reads. The partition's blanket 0.3 ns setup margin is gone (run r40).
- Setup at the top. Release 1.4's worst paths (write pointer into the east macros' enables, the
  output queue, the dispatcher) were moved by the shot input region's free rows and by an output
  queue that the placer had put at the spine's south end, and the setup repair behind the tree was
  taken back whole (run r42). The output queue's control, its entries' clock gates and the output
  port registers are now held beside the notch wall's pins (run r43).
- Global routing. The band is 15 um taller, the spine's TopMetal1 straps stand at twice the pitch
  (their via stacks closed Metal2 to Metal5 under each strap), the pockets between the PLL halo
  and the partitions hold no cells, and less of Metal2 and Metal3 is held back (run r43).
- Forwarded clocks. Each line ends in a trim stage whose masters the trim swaps in place on
  sign-off's extraction at all three corners, routing only the stage's own nets (runs r41, r43).
- The derivative top ``rhc_top_nw`` (section Derivative top with the notch at the north-west),
  reviewed before its layout (design review, cases NW-1 to NW-12).

Release 1.6: area recovery
--------------------------

Release 1.6 makes the block smaller at the same function, clock and partition utilization. The
partition must end at or under 1,000,000 um2 and each top's bounding box at or under 5,880,000 um2.
The partition's core width is set by its macros, so only the band's height can fall, and at 52%
it falls only with the routed cell area. The notch stays at least release 1.5's 1,620.48 x
393.12 um, since the shot formatter is built to it, so the top's height is two partitions, two
channels and the notch.

Two splits meet both goals. At 161 rows (998,443 um2) the partition sheds about 9% of release
1.5's routed cells, the top is 1,648.08 um high, and the spine may be at most 326.40 um wide, so
the top's own placed cells must fall by about 7% (28,500 um2) to keep the spine's density. At 159
rows (1,620.48 x 608.58 um, 986,192 um2) the partition sheds about 10%, the top is 1,632.96 um
high, and a spine of up to 359.52 um keeps the top's own cells as they are. We take the second
split. The partition has one large change on offer (P1 below, half of its line buffers' flops), and
the top's changes do not reach 7% (design review, AR16-1). At 160 rows, the fallback if P1 falls
short, the top needs about 12,000 um2 less, which T1 covers.

Nothing that the ports or the registers show changes, nor any cycle count: 0.835 shots a cycle, a
1,056-cycle step at four stencil cells a cycle, and the 15-cycle latency. The spare groups keep
the cover rule (every logic cell within 180 um of a group), and their number follows the cover.

Where the area is
~~~~~~~~~~~~~~~~~

Run r46 breaks release 1.5's routed levels down by unit and by cell class, from sign-off's
netlists of run r45. Flops are half of the partition and two thirds of the top. Repair buffers
are mostly the flow's slew, capacitance and fanout repair (the cells' fanout limit is 8); the
timing-driven placement's own buffering, when left out, came back in that repair (run r46).

.. list-table:: Routed standard-cell area of release 1.5 by class, um2 (run r46)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - rhc_stripe
     - rhc_top
   * - sequential
     - 182,220
     - 295,430
   * - combinational
     - 119,079
     - 78,777
   * - tie cells
     - 6,989
     - 10,988
   * - repair buffers and sizing
     - 22,432
     - 23,549
   * - clock gates and clock tree
     - 11,367
     - 21,686
   * - hold buffers
     - 840
     - 6,817
   * - spares
     - 4,280
     - 5,715
   * - antenna diodes
     - 495
     - 3,250
   * - total
     - 347,703
     - 446,211

In the partition the line buffers hold 1,024 flops (65,028 um2) and the stencil lanes 636. In the
top the dose scaling's word store holds 1,216 flops, its dose table 512, and the output queue 304
dose and 304 time-stamp flops. Of the tie cells, 141 hold the constant pins of each macro (built-in
self-test inputs and the delay selects), one tie cell for each pin.

Planned changes
~~~~~~~~~~~~~~~

.. list-table:: Planned changes and estimated savings of routed (partition) or placed (top) cells
   :header-rows: 1
   :widths: 8 52 20 20

   * - Item
     - Change
     - Kind
     - Estimate (um2)
   * - P1
     - The centre line buffer is read again from the banks instead of held in flops
     - storage
     - partition 40,000
   * - P2
     - Synthesis at high effort, which spends run time on area at the same clock
     - synthesis
     - partition 4,300, top 1,700
   * - T1
     - The corrected dose is written back into the word store, and the output queue keeps no dose
     - storage
     - top 13,000
   * - T3
     - The interpolation fraction is read from the temperature register it equals
     - width
     - top 700

The partition's items add up to about 44,300 um2 (12.7%), which is more than 159 rows need; the
outline then takes as many rows as the routed cells need at 52%, 157 or 158. The top's add up to
about 15,400 um2 (3.8% of its placed cells), which narrows the spine. P1 and T1 are the recounts
of the design review (about 36,000 and 12,500 to 14,700 um2 of synthesized cells, times the
layouts' growth of 1.10 and 1.07), P2 comes from trial synthesis of release 1.5's RTL (3,900 and
1,600 um2 before growth), and T3 from its flop count.

Two more changes were tried or reviewed and left out. Shared tie cells on the macros' constant
pins (141 a macro, each with its own tie cell) were undone by the flow's repair, which gives every
macro pin its own tie again (run r46). Summing the four partials in cycle 9 (T2, 5,900 um2) would
put the four-operand adder behind the wire from the partitions' link stages to the dose scaling
(design review, AR16-2).

P1: centre row read again
~~~~~~~~~~~~~~~~~~~~~~~~~

In sweep j (row j read as the south row, new row j-1 computed, new row j-2 written) every access
goes to the two banks of row j's parity: the south read to bank (j + 2 w0) and the write of new row
j-2 to the other one. The two banks of row j-1's parity are idle for the whole sweep, and row j-1 is
written again only in sweep j+1. So the centre row is read from those banks in sweep j, in the slot
that uses it, and only the north row (old row j-2, overwritten in this sweep) stays in flops. This
schedule is the one of design review finding AR16-7.

Bank E = (j-1) mod 4 holds row j-1's even words and bank O = (j+1) mod 4 its odd words. A bank's
capture flops load only in the cycle after a read of it, so a word read in one slot is still there
in the next slot if that bank is not read again.

.. list-table:: Centre reads in sweep j, 1 <= j <= 128
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Slot
     - Word
     - Reads E / O
     - Centre
     - East cell
     - West cell
   * - 0
     - 0
     - 0 / 1
     - E
     - O lane 0
     - lower edge
   * - 1
     - 7
     - 6 / 7
     - O
     - higher edge
     - E lane 3
   * - 2
     - 1
     - 2 / 1
     - O
     - E lane 0
     - last centre lane 3
   * - 3
     - 2
     - none / 3
     - E (held)
     - O lane 0
     - last centre lane 3
   * - 4
     - 3
     - 4 / none
     - O (held)
     - E lane 0
     - last centre lane 3
   * - 5
     - 4
     - none / 5
     - E (held)
     - O lane 0
     - last centre lane 3
   * - 6
     - 5
     - 6 / none
     - O (held)
     - E lane 0
     - last centre lane 3
   * - 7
     - 6
     - none / 7
     - E (held)
     - O lane 0
     - last centre lane 3

- The centre of a word is its own bank's capture flops. The east cell is the other bank's, and so
  is word 7's west cell. The west cell of words 1 to 6 is the west carry as now: lane 3 of the
  last word used that was not word 7.
- The north row's eight words stay in flops, each loaded with the centre word when it is used; in
  sweep 0 they load zeros (row -1). Sweep 0 reads no centre, sweep 128 reads row 127's centre with
  no south row, and sweep 129 only writes.
- The centre and neighbour selects read zero outside a step, as the south word does, so that shot
  reads do not toggle the lanes (AR16-10).
- At two stencil cells a word takes two cycles and the banks are read only in its first half, so
  the capture flops hold the word through the second half. The north words and the west carry
  load in the word's last half, as they do now (AR16-13).

The flops fall from 1,024 in the line buffers (and 16 of east_saved) to 512, and the centre's
eight-way select goes; two capture selects of the centre bank pair come in. The step issues 11
more bank reads a sweep, in banks that are idle, so no cycle count changes. The clear and the shot
reads never overlap a step.

The step's bank reads rise from 1,024 to 2,432 a partition. At about 50 pJ a read that adds about
2.3 mW to each partition on the stated workload (estimate), 16.2 to about 18.5 mW against the goal
of 23.9 mW (AR16-11). Slot 7 reads word 7 again for its lane 0 alone, where 16 flops (east_saved)
would save 128 reads a step (about 0.2 mW); we keep the read, since this release trades power
within its goals for area (AR16-12).

T1: corrected dose in the word store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shot's dose field is read from its word store entry in cycle 12 and never again, since the port
register takes the new dose. In cycle 14 the new dose (or the temperature under READOUT) is written
into the dose field of the same entry. The port register then takes the whole word from the store,
and the output queue keeps only its time stamps, pointers and count. An issue and a write-back never
meet in one entry: the write-back entry is the release pointer plus the queue's count, and an issue
writes 1 to 15 entries past it (the shots in cycles 0 to 14), of 19. The bypass, in which the port
register takes an arriving shot at once, takes the new dose straight from the pipeline as now. Each
entry's dose field gets a two-way select and a clock gate of its own. The write-back pointer is a
counter of its own, advanced with each shot in cycle 14, since an offset from the dose pointer is
wrong for a lone shot (AR16-9). An assertion fires if it differs from the release pointer plus the
output queue's count when a shot is in cycle 14.

T3: fraction register
~~~~~~~~~~~~~~~~~~~~~

The interpolation fraction in cycle 11 equals the low 11 bits of the temperature register, which
synthesis keeps as a second register under the register policy, so the RTL reads it from there.

Results
~~~~~~~

.. list-table:: Estimated and measured savings
   :header-rows: 1
   :widths: 12 40 24 24

   * - Item
     - Measured as
     - Estimate (um2)
     - Measured (um2)
   * - P1
     - partition's routed cells, less P2's share (runs r47, r48)
     - 40,000
     - about 43,100
   * - P2
     - routed cells of release 1.5's partition, synthesized at high effort (run r48)
     - 4,300 partition, 1,700 top
     - about 2,400 partition (top not laid out alone)
   * - T1 and T3
     - top's synthesized cells (run r47); placed cells with P2 (run r49)
     - 13,700 placed
     - 10,832 synthesized; 14,196 placed with P2
   * - P3, T2
     - left out (run r46, AR16-2)
     - 
     - 

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run r45)
     - Release 1.6 (runs r48, r49)
   * - partition outline
     - 1,620.48 x 650.16 um, 1,053,571 um2
     - 1,620.48 x 593.46 um, 961,690 um2 (155 rows)
   * - partition routed cells, utilization
     - 347,303 um2, 52.2%
     - 301,009 um2, 52.5%
   * - top bounding box, both tops
     - 3,584.64 x 1,716.12 um, 6,151,672 um2
     - 3,593.28 x 1,602.72 um, 5,759,022 um2
   * - spine, notch
     - 343.68 um, 1,620.48 x 393.12 um
     - 352.32 um, 1,620.48 x 393.12 um
   * - top's own placed cells
     - 409,550 um2
     - 395,354 um2
   * - power, partition / whole design
     - 16.172 / 105.312 mW
     - 18.491 / 113.906 mW

The partition's routed cells fell by 13.1% and its outline by 8.7%; the outline takes whole rows
at 52% and the goal leaves 38,310 um2 to spare. The top's height fell with the partitions, so the
tops are 6.4% smaller with 3.5% fewer cells of their own, and the spine's density stays at its 53%
(section Floorplan). The partition's power rose by the centre row's reads (AR16-11).

Release 1.7: the two-bank grade
-------------------------------

A slower and cheaper writer takes a grade of the engine with half the partition macros. Each
partition holds its stripe in two RM_IHPSG13_1P_512x64_c2_bm_bist banks (784.48 x 191.34 um)
instead of four 256x64, so the grade carries 12 SRAM macros (eight in the partitions, four in the
shot buffer) and the PLL. It runs at 137.5 MHz and updates two stencil cells a cycle. The grade is
built from the same RTL and scripts as two more levels, ``rhc_stripe_b2`` and ``rhc_top_b2`` (notch
at the north-east), each with its own limits. The three levels of release 1.6 stay as they are.

Settings
~~~~~~~~

Three defines select the grade. Each level's design description gives them, and synthesis, the
benches and the flow all read them from there. ``rhc_pkg`` turns them into the parameters that the
RTL uses.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Define
     - Release 1.6 (default)
     - Two-bank grade
     - Follows from it
   * - RHC_TWO_BANKS
     - not defined, four banks
     - defined, two banks
     - bank macro and its wrapper, bank map, read window, partition hold, clear length
   * - RHC_STENCIL_CELLS
     - 4
     - 2
     - stencil schedule, step length, rate target
   * - RHC_PLL_FB_DIV (RHC_PLL_OUT_DIV 2)
     - 13
     - 11
     - core clock 162.5 or 137.5 MHz, constraints

``rhc_pkg`` sets ``BANKS`` to 2 or 4 from RHC_TWO_BANKS, and every unit uses that parameter. The
bank wrapper is ``rhc_sram_256x64`` or ``rhc_sram_512x64``, chosen by the define under the same
instance name, so that the four-bank netlist keeps its names. At release 1.6's settings both levels
synthesize to release 1.6's netlists byte for byte (run r52). The grade's constraints set the period to
7.273 ns and the crossing bound to 6.9 ns, which is 95% of the period rounded down.

Bank map
~~~~~~~~

With the stripe-local column ``cl = (c & 31)``, ``word = (cl >> 2)`` and ``lane = (cl & 3)``:

.. code-block:: text

   bank    = (row & 1)
   address = (((row >> 1) * 8) + word)      9 bits, 0 to 511
   lane    bits (16 * lane) + 15 down to (16 * lane)

The two rows of a shot lie in the two banks, so every shot reads both banks (one of them only
when ``fy`` is above zero). A shot whose two columns fall in two words (``cl mod 4 = 3`` and
``cl < 31``, with ``fx`` above zero) needs two words from each bank. We call it a straddling shot.
With ``cmd_col`` uniform over a stripe, 7 of 32 shots straddle. A shot at ``cl = 31`` has its
second column in the next stripe, so each partition reads one word.

Shot pipeline
~~~~~~~~~~~~~

Every shot has a fixed two-cycle read window. The word of its first column (``c0``, or ``c0 + 1``
when ``c0`` lies in the lower stripe) is read from both banks in cycle 3. A straddling shot reads
the word of ``c0 + 1`` in cycle 4. The capture flops beside each macro load the cycle-3 word at the
edge of cycle 4 and the cycle-4 word at the edge of cycle 5, so one capture register serves both
reads. The first word's cells are forwarded and selected into the forward stage in cycle 5, as in
the four-bank grade. The second word's cells are forwarded and selected in cycle 6, straight into
the row weights and the deposit add.

.. list-table:: Shot cycles with two banks, cycles after issue
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Every shot
     - Straddling shot, in addition
   * - 0
     - issue register, partitions marked busy
     - issued three or more cycles after the partition's last shot, partition held one more cycle
   * - 1
     - link repeater
     -
   * - 2
     - partition command register
     -
   * - 3
     - read of the first word in both banks, access stage loads
     -
   * - 4
     - capture of the first word
     - read of the second word in both banks
   * - 5
     - forwarding and lane select of the first word
     - capture of the second word
   * - 6
     - weights and deposit add, deposit enters the pending entry
     - forwarding and lane select of the second word, in the same cycle
   * - 7
     - partition sum register
     -
   * - 8 to 15
     - as the four-bank grade, output in cycle 15
     -

A partition takes a shot at most every other cycle, as before, and a straddling shot only three
or more cycles after the partition's previous shot and before its next one. The dispatcher holds
both rules, and the shot unit asserts them.

Deposits. A deposit enters the pending entry at the edge of cycle 6 and is written in the first
cycle from cycle 7 on in which its bank is not read. It must be written by the edge at which the
partition's next deposit enters, the next shot's cycle 6. With shots A, B and C in one partition:

- If B straddles, it comes three or more cycles after A, reads in its cycles 3 and 4 and leaves its
  cycle 5 free, which is A's cycle 8 or later and no later than B's cycle 6.
- If B is plain and three or more cycles after A, B's cycle 4 is free and is A's cycle 7 or later.
- If B is plain and two cycles after A, B's cycle 4 is A's cycle 6, one cycle early. A plain C
  two cycles after B then reads in A's cycle 7 and leaves A's cycle 8 free, which is B's cycle 6.
  A straddling C comes three cycles after B and leaves A's cycle 7 free.

Without the rule before a straddling shot the last case fails: plain shots A and B two cycles
apart and a straddling C two cycles after B take A's cycles 7 and 8 with C's reads, and B's
deposit arrives on A's unwritten one (design review B2R-1). With the rule each bank still holds one
pending entry and the assertion in ``rhc_bank`` stands. Every deposit is written by cycle 8 of its
shot, inside the 10 cycles before a step.

Forwarding. The shot's addresses stay in the access stage until the next shot loads it, at the
edge of that shot's cycle 3, which is this shot's cycle 5 or later (cycle 6 after a straddling
shot). The compares of both words are done before that edge. A deposit written before the edge of
cycle 3 is in the array data of both reads, since no write happens in cycle 3 or 4 of a shot
that reads. The last two deposits therefore still cover every deposit that a read can miss, and no
deposit enters the history in cycle 5, so the second word's compare in cycle 6 sees the same two
entries as the first.

Cycle 6. The longest path of the grade's shot unit runs from the straddle select and the capture
flops through the compare with both history entries, the lane select, the 16 x 6 column weights
and their sum, or the deposit add, into the row-sum or history registers. Synthesis of the
partition decides whether it fits (run r52). At 7.273 ns it met the clock at its smallest area, and
with the macros' read paths cut it met 6.154 ns, the four-bank grade's period, with cycle 6 the
worst path at +0.044 ns. The cycle therefore keeps over 1.1 ns at 7.273 ns for wires and derates,
and the latency stays at 15 cycles.

Diffusion step
~~~~~~~~~~~~~~

At two stencil cells a word takes two cycles, a slot. A sweep is eight slots (16 cycles), and
sweep k (0 to 128) computes row ``j = k - 1`` from the centre row j, the south row k and the north
row j-1. Row j and its east and west neighbours lie in bank ``C = (j & 1)``, and the south row in
the other bank ``S``. The centre row is read in plain word order in the first cycle of each slot,
and each word is computed one slot after it is read, when the next word's lane 0 is there as its
east cell. The new word is registered once and written back in place in a second cycle, since the old one
is by then held in flops (the centre word register for the word itself and the west carry, the north line
buffer for the next row). The south row is read in the first cycle of each slot in the order 7, 0,
1, 2, 3, 4, 5, 6, so that its word 7 leaves early for the higher stripe, and word w (0 to 6) is
captured in the slot in which it is used. Word 7 is held in a 64-flop register until its use.

.. list-table:: Sweep k, 1 <= k <= 128: accesses by cycle t of the sweep (j = k - 1)
   :header-rows: 1
   :widths: 16 28 28 28

   * - t
     - Bank C (row j)
     - Bank S (rows k and j-1)
     - Lanes, one half-word each cycle
   * - 0
     - read centre word 0
     - read south word 7
     - word 6 of row j-1
   * - 1
     -
     - write new word 3 of row j-1
     - word 6 of row j-1
   * - 2, 4, ..., 14
     - read centre word t/2
     - read south word t/2 - 1
     - word 7 of row j-1 at t = 2, then word t/2 - 2 of row j
   * - 3, 5, 7, 9
     -
     - write new words 4, 5, 6, 7 of row j-1
     - as the cycle before
   * - 11, 13, 15
     - write new words 0, 1, 2 of row j
     -
     - as the cycle before

- A word is computed in the fourth and fifth cycles after its centre read: word w of row j in
  cycles ``2w + 4`` and ``2w + 5`` of sweep k, lanes 0 and 1 first. Its four lane results are
  ready four cycles later, in cycle ``2w + 9``. The whole word is registered there, as the
  four-bank grade's write delay does, so that the lanes do not drive the macro's data pins across
  the band, and written in cycle ``2w + 11``, an odd cycle, in which neither bank is read. Words 3
  to 7 of row j are written in cycles 1 to 9 of sweep k + 1, into the bank that is then S, which
  is read only in even cycles.
- Every access of a sweep is listed: bank C takes 8 reads and 3 writes of row j, bank S 8 reads
  and the 5 writes of row j-1 that spill over, 24 accesses in 16 cycles and none in the same
  cycle on one bank. Row j is read as the centre before any of its words is written, and as the
  south row only in sweep j.
- Sweep 0 reads south row 0's word 7 alone, for the higher stripe's first use, computes nothing,
  and loads zeros into the north line buffer (row -1). Sweep 128 reads no south row, and row 128
  reads as zeros. After sweep 128 the last five writes take 10 more cycles.
- The north line buffer's word w loads from the centre word register at the end of the word's
  second cycle, after both halves have used the old north word, and the west carry loads lane 3
  of the same register then, as in the four-bank grade.
- Edge cells. The higher stripe gets lane 3 of south word 7 (row k), captured in cycle 2 of sweep
  k, and uses it as the west cell of word 0 of row k in cycle 4 of sweep k + 1, 18 cycles later.
  The lower stripe gets lane 0 of centre word 0 (row j), captured in cycle 2 of sweep k, and uses it
  as the east cell of word 7 of row j in cycle 19 of sweep k, 17 cycles later. With the six-cycle
  relay both arrive 11 or more cycles before their use and before the next edge cell of their
  side (16 cycles apart), so the partition's input register still holds one cell a side and its
  assertions stand. The outer stripes get zeros with the timing of their own output on the
  other side: stripe 0's lower input follows its own higher output, and stripe 3's higher input
  its own lower output.

.. list-table:: Step length at RHC_STENCIL_CELLS = 2, two banks
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - last shot's issue to step_start, deposits written
     - 10
   * - step_start through the link repeater into the partition
     - 2
   * - sweeps 0 to 128, 16 cycles each
     - 2,064
   * - writes of row 127's words 3 to 7 after the last sweep
     - 10
   * - last write to step_done, link repeater, dispatcher
     - 4
   * - total, STEP_CYCLES
     - 2,090

The limit at two cells is 2,200 cycles, which leaves 110. The step reads bank 0 1,017 times and
bank 1 1,024 times (the centre row 512 times in each, south rows 505 and 512 times), and writes each
bank 512 times. The activity benches expect these counts at this setting.

Clear
~~~~~

A clear writes zero to every address of both banks at once and takes 512 cycles.

Rates
~~~~~

On the stated workload (shot n in stripe ``(n & 3)``) a partition sees a shot every four cycles,
so the three-cycle spacing around a straddling shot costs nothing. A shot that reaches into the
lower stripe still waits one cycle for the shot before it, two if that one straddles (7 in 32),
and a straddling shot behind one that reached into its stripe waits two.

.. list-table:: One group in steady state, two stencil cells and two banks (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - 4,096 shots at one a cycle
     - 4,096
   * - stalls, 3/128 of the shots, and a second cycle for about 7 in 32 of them
     - 117
   * - step
     - 2,090
   * - total
     - 6,303
   * - rate
     - 0.650 shots a cycle

The target at two cells is 4,096 / ((4,096 / 0.75) - 1,100 + 2,200) = 0.624, a margin of 4%. Over the
bench's three groups, which hold two steps, the measured figure reads about 0.73.

A run of straddling shots in one stripe goes at one shot every three cycles, since each reads
both banks twice and leaves a cycle for a deposit. The bench's run of 600 such shots on rows 50
and 51 therefore takes 1,800 cycles of issue and the rate over it is at most 333 milli. Its floor
at this setting is 323 milli (at four banks it stays 490 for the same run at one shot every two
cycles). The partition bench spaces its commands by the same rules, three cycles before and
after a straddling shot and two between plain ones.

Other expectations follow the setting too: the clear after a core reset, during which shot_in_ready
stays low, is 512 cycles, so the partition bench waits longer for it, and the partition bench feeds
stripe 0's and stripe 3's outer edges with the timing of the other side's output, as the top's edge
relay does at this setting (design review B2R-2).

SRAM read budget
~~~~~~~~~~~~~~~~

.. list-table:: 512x64 read path at 7.273 ns
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - slow (ns)
     - fast (ns)
   * - period
     - 7.273
     - 7.273
   * - setup uncertainty, PLL jitter included
     - -0.220
     - -0.220
   * - A_CLK to A_DOUT at the table's worst slew and load
     - -6.725
     - -2.477
   * - 5% late derate on that arc
     - -0.336
     - -0.124
   * - wire from A_DOUT to the flop (estimate)
     - -0.030
     - -0.030
   * - setup of a scan flop (fast: estimate)
     - -0.350
     - -0.150
   * - left for the macro's clock against its capture flops
     - -0.388
     - 4.272

At the slow corner the macro's clock must lead its capture flops by 0.388 ns, and with the 0.084
ns that release 1.3 keeps for the flops' spread around their branch and the estimates, by at
least 0.47 ns. The upper bound stays at 0.80 ns, which the paths into the macro can pay out of a
period 1.1 ns longer than release 1.6's (those classes kept +0.59 ns or more after paying about
0.33 ns in run r48). At the fast corner the read has 4.27 ns to spare, so the least lead there only
shows the structure (0.05 ns), and the largest, 0.40 ns, is the slow bound scaled by the delay of
the gate and its buffers from slow to fast, as in release 1.3 (0.5 there, 0.4 in run r51, where
the partition's leads were 0.130 ns fast against 0.321 ns slow). The four-bank grade's
structure, the capture gate and the branch below it, gave 0.32 to 0.35 ns in run r51, so the b2
partition adds a delay stage between the capture gate and the capture flops' branch (section
Floorplan of the grade below). The lead check holds 0.47 to 0.80 ns (slow) and 0.05 to 0.40 ns
(fast) on every 512x64 macro, and the shot buffer's 256x64 macros keep 0.20 to 0.80 and 0.05 to
0.40 ns. Setup of the 256x64 read at 7.273 ns has 1.0 ns to spare without a lead.

Area and power estimates
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routed standard-cell area of the partition by unit, um2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release 1.6 (run r48)
     - Two-bank grade (estimate)
     - Basis
   * - banks
     - 49,835
     - 26,000
     - two banks, one more address bit
   * - shot unit
     - 76,855
     - 80,000
     - second-word select, straddle decode
   * - line buffers and stencil registers
     - 35,991
     - 45,000
     - north row 512 flops, centre word 64, south word 7 64
   * - stencil lanes
     - 98,081
     - 49,000
     - two lanes
   * - stencil other
     - 19,760
     - 22,000
     - two-bank schedule, edge timing
   * - clock tree
     - 9,025
     - 8,000
     - fewer flops
   * - ports and other
     - 12,632
     - 12,600
     -
   * - total
     - 302,179
     - 242,600
     -

The top's own cells stay as in release 1.6 (395,354 um2 placed), with one more hold register per
partition in the dispatcher.

Power at 137.5 MHz on the workload (estimate): about 17 mW a partition and 105 mW in all, against
23.9 and 141.6 mW. A 512x64 read takes 68.9 pJ against 49.6, the step reads about 2,041 words a
partition instead of 2,432, and the clock is 15% slower.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

Partition. Both macros stand side by side along the north edge of the core, R0 with their pins
down, and the logic band lies below them. The core width is release 1.6's, two macros, a 9.6 um gap
and the 36 um pin strip, with the pins on the east edge at the band's height. The capture flops
sit in the rows under each macro's pins. The stencil's hub (sequencer, bank address and deposit
registers, capture selects) lies between the lanes and line buffer on the west and the shot unit
and pins on the east, under the banks' control pins, which stand in the middle of each macro's pin
edge. In release 1.6 this hub alone left global routing 38 tracks over the reserve. A placement
region for it was tried and made routing worse (run r54), so its place follows from this floorplan
and the band's density. The pin strip east of the banks lies above the band, out of the spare
groups' reach from it, and is blocked.

.. list-table:: Partition outline (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - two macros, 784.48 x 191.34 um
     - 300,205 um2
   * - routed cells (estimate above)
     - 242,600 um2
   * - free area at 52%
     - 466,500 um2
   * - core height, 766,705 um2 over 1,614.72 um, in rows of 3.78 um
     - 126 rows, 476.28 um
   * - die
     - 1,620.48 x 483.84 um, 784,000 um2

Top. The arrangement and the notch are ``rhc_top``'s, with shorter partitions. The height is two
partitions, a channel of 20 um and the shot buffer band at the notch's 393.12 um, about 1,383 um.
The top's own cells keep release 1.6's area, so the spine widens to keep its density: the area for
them (spine less the PLL and its halo, and the band's logic strip) was about 779,000 um2 at 352.32
um, and at 1,383 um of height the spine needs about 408 um. The bounding box is then about
3,649 x 1,383 um (5,050,000 um2), against 5,300,000 um2.


Results of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routed standard-cell area of the partition by unit, um2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release 1.6 (run r53)
     - Estimate
     - Two-bank grade (run r55)
   * - banks
     - 49,835
     - 26,000
     - 31,508
   * - shot unit
     - 76,855
     - 80,000
     - 66,354
   * - line buffers
     - 35,991
     - 45,000 with the held words
     - 35,063
   * - stencil lanes
     - 98,081
     - 49,000
     - 50,148
   * - stencil other, held words included
     - 19,760
     - 22,000
     - 33,441
   * - clock tree
     - 9,025
     - 8,000
     - 6,350
   * - ports and other
     - 12,632
     - 12,600
     - 10,602
   * - total
     - 302,179
     - 242,600
     - 233,467

- The partition is 1,620.48 x 476.28 um (771,806 um2, 126 rows), against the estimate of 784,000 and
  the bound of 830,000 um2. The top is 3,649.92 x 1,368.36 um (4,994,405 um2) with a spine of
  408.96 um, against the estimates of 5,050,000 um2 and 408 um (run r54).
- The banks' shared logic (address and data selects, deposit history) came out larger than half of
  release 1.6's, because each bank now takes the shot's second word and a ninth address bit; the
  shot unit came out smaller, since its cell selection no longer skews the bank by the word.
- The held centre and south words (128 flops) count under stencil other.
- The stencil's hub needed no region: a region made global routing worse (run r54), and without
  one it ends 5 tracks over the reserve, against 38 in release 1.6.
- The banks' lead is 0.548 to 0.555 ns at the slow corner and 0.224 to 0.227 ns at the fast one,
  from the capture gate, a delay cell (sg13g2_dlygate4sd2_1) and the branch (run r54).

Limitations and open items
--------------------------

- The rate holds for the stated workload. With shots placed at random over the whole grid, a
  quarter of them follow a shot in the same stripe and wait one cycle, and the rate falls to about
  0.66 (estimate from the issue rule).
- A neighbour must build its tree to the forwarded clock's lead at every corner. Wires take a
  larger share of the repeater lines than of a tree, so the leads shrink from slow to fast faster
  than a plain tree would (0.96 to 0.40 ns for core_clk_out_in). A neighbour tree that scales
  like ours (0.43 from slow to fast) lands 0.01 ns (core_clk_out) and 0.02 ns (core_clk_out_in)
  off the fast-corner leads, inside the tolerance.
- core_clk_out's line has no repeater, so its leads follow the detailed route of one 1.45 mm net.
  A second route of that net by the lead trim took 45% more resistance and put both of its leads
  out (run r33). From release 1.5 the trim swaps only its stage's cells and never routes that net
  again, and the next reading moved the leads by at most 0.005 ns from the trim's prediction (run
  r41). Every rebuild is still judged by the forwarded-clock check.
- The root delay only adds delay. A partition whose insertion exceeds release 1.2's by more than
  the lines can absorb puts the leads out of reach, and the leads are measured again whenever the
  partition's views change.
- scan_en is held constant by sign-off in both modes; flat timing's scan_en pass times it from
  the tester's window in the integration notes, so that window is an assumption of the test
  program, not something the chip checks.
- The shot input region's leaf clock buffers stay against its east edge (458 mW/mm2 in run r29),
  because inside the region they delay the input registers' clock by 0.065 ns and move
  core_clk_out_in's lead off its target (run r34).
- Global routing of the tops ends with 3 (``rhc_top``) and 8 (``rhc_top_nw``) tracks over the
  router's reserve on 3 and 7 edges in release 1.6, against 7 and 8 in release 1.5, none short of
  raw tracks (run r49), in the shot buffer's band. The partition's ends with 38 tracks over the
  reserve on as many edges, against 1 in release 1.5, at the stencil's hub in the middle of its
  shorter band (run r48). The router ends its rounds once raw tracks suffice, so detailed routing
  starts with them and clears them to no violation.
- Hold at the fast corner is +0.039 ns in ``rhc_top`` and +0.031 ns in ``rhc_top_nw`` (run r49),
  on the shot buffer's skid entries into the macros' A_DIN, thinner than release 1.4's +0.068 ns.
  The flow repairs hold with a 0.1 ns margin on its estimates before detailed routing.
- In release 1.6 core_clk_out_in's leads lie 0.019 ns (``rhc_top``) and 0.020 ns (``rhc_top_nw``)
  from the interface's, 0.010 ns inside the tolerance, slow low and fast high by about the same
  amount (run r49). The tree step's targets were set on release 1.5's layouts. Release 1.7 keeps
  both tops as built: their netlists and layouts are those of release 1.6 (runs r52 and r53), so
  the leads stand as measured, and new targets would mean new layouts of two signed-off tops for
  0.01 ns. The two-bank top derives its targets on its own layout.
- ``rhc_top``'s static VSS drop is 0.747% (8.96 mV) at the core_clk_out trim stage beside the
  notch wall, where the TopMetal2 straps end short of the wall, inside the top's 1.0% (run r49).
- The flow's constraints time scan_en to the register port's scan enables within one core period.
  In ``rhc_top`` of release 1.6 the repair at global routing left a chain of 17 buffers on that
  path and the flow's report 0.20 ns short of it, after the setup repair behind the tree was taken
  back (run r49). Sign-off holds scan_en constant, and in the tester's window it has +10.08 ns.
- The tree step's targets for the forwarded clock lines are the interface's leads less a
  difference measured on the routed top, and that difference moves with the floorplan and between
  builds: by up to 0.04 ns at either corner between two builds of run r41. The trim stage covers
  that in delay, but its mix of buffers and delay cells moves the fast lead against the slow one by
  only about 0.02 ns, so a change of the difference's shrink larger than that leaves up to half of
  it in the leads.
- Table, HEAT_GAIN and CTRL.READOUT writes while shots are in flight reach those shots in either
  order. The host writes them when STATUS.IDLE is set.
