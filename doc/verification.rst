Verification
============

The engine is checked by one self-checking testbench at the top, ``rhc_tb`` (``tb/rhc_tb.sv``),
which drives every port of ``rhc_top`` as its neighbours and the host do. Its reference model
(``tb/rhc_tb_reference.sv``) follows the interface specification bit for bit, and every shot that
leaves in function must equal the model's word. In test mode the words are only counted. The
partition has a small bench of its own, ``rhc_stripe_tb`` (``tb/rhc_stripe_tb.sv``), for inputs
that the top never gives. Two more benches, outside sign-off, check the clock gates and macro
accesses of each level against the power rules of the specification (sections Partition activity
bench and Top activity bench). Sign-off runs the first two in Verilator, on the RTL and on the netlists,
and measures coverage and mutants on them. A release leaves the partition's bench out and counts
``rhc_tb`` alone at both levels. The benches also run in the simulator (``tools/simulate``).

Top-level bench
---------------

The bench plays three neighbours:

- The shot source on the west edge offers shots on shot_in_* and reads shot_in_ready. It runs on
  core_clk_out_in.
- The shot formatter in the notch reads shot_out_* and drives shot_out_ready. It runs on
  core_clk_out.
- The host uses the register port on ref_clk and drives and samples it on the falling edge.

Input gaps and output stalls draw from two generators of their own, so a seed gives the same
stimulus in both simulators, whatever order they run the source and the formatter in at an edge.
Both forwarded clocks must have the core period of the PLL ratio and of the requirement's
137.5 MHz (section PLL ratio), and each edge of core_clk_out_in must come within 0.5 ns of the
matching edge of core_clk_out (the simulations have no delays).

Every run checks the outputs against the model, the valid/ready rules of both streams, ready held
low through the clear after each reset, ready low for at most two cycles in a row while the buffer
has room, one-cycle reg_ack with reg_rdata zero outside it, and no unknown control output once the
first reset has acted. The runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``+test=workload``
     - Three 4,096-shot groups spread over the stripes, each followed by a step, with the output
       always ready. It prints the sustained rate, the step length and the largest latency, and
       gives the activity for power.
   * - ``+test=random``
     - Six groups anywhere on the grid, some bunched on one spot, with random registers, input gaps
       and output stalls.
   * - ``+test=resets``
     - The core reset alone in traffic and in a step, eight core reset pulses shorter than a cycle
       across a row sweep, the reference reset alone in traffic and in each of the first ten cycles
       of a register write, and a CTRL.CLEAR write cut by the reference reset. An access follows in the first
       cycle after each reset.
   * - ``+test=regs``
     - Reset values, read-back, read-only and unmapped addresses, the full buffer, PLL_CTRL.RESET
       and relock, CTRL.CLEAR in traffic, idle and in a step, DIFFUSION written in a step, and test
       mode with scan_en low, left once with a clear and four times without one. Then the
       sequence of ``+test=diffusion_limit``.
   * - ``+test=readout``
     - Readout at the grid's edges and corners, saturation of heat, temperature and dose, the
       factor at every table index, the forwarding history across a step and the step's clamps.
   * - ``+test=boundary``
     - The design review's cases at the stripe boundaries (DR-1, DR-2, DR-6, DR-8) and the rate of
       two-word shots.
   * - ``+test=vectors``
     - The nine cases in ``tests/cases``, written by the model, each from a core reset.
   * - ``+test=held_resets``
     - Core resets in traffic on each stripe in turn and at eight cycles around a step start, each
       with an access in the first cycle after it, then the core reset across the entry into test
       mode at the same eight cycles, left without a reset, with a checkerboard in stripe 3 read
       back once any step would have ended. While no request is open the host drives other values
       on reg_write, reg_addr and reg_wdata.
   * - ``+test=diffusion_limit``
     - DIFFUSION writes around its limit of 64, each read back and followed by a step (section
       Release 1.1 bench). The top's descriptions run it inside ``+test=regs``, because sign-off
       takes at most twelve runs, and the ECO's description runs it alone.
   * - ``+test=dose_clamped``
     - STATUS.DOSE_CLAMPED: its set and clear, readout mode, shots held at the port, the cycle of
       the set against STATUS and CTRL.READOUT writes, and core resets (section Release 1.4 bench).
   * - ``+test=gain_at_issue``
     - HEAT_GAIN doubled while five heat shots wait behind a step, a step and a CTRL.CLEAR, and
       the output credits, and their cells read back (section HEAT_GAIN at issue).
   * - ``+test=latency_saturation``
     - MAX_LATENCY after a core reset, with the output ready, and after holds of shot_out_ready
       that give latencies of 40, 1,000, 65,535, 65,536 and 66,000 cycles, the second and the last
       with a full output queue (section MAX_LATENCY saturation).
   * - ``+test=reset_race``
     - A HEAT_GAIN read and then a write, each raced by a core reset at 41 points from its request
       to past its acknowledge (section A core reset against a register access).

Test mode without a clear
~~~~~~~~~~~~~~~~~~~~~~~~~

Shots in test mode read nothing from the disabled macros, so each one repeats the word that its
buffer macro read last. The bench therefore sends four heat shots, one in each stripe, just before
it enters test mode, and the test-mode shots then deposit into those four cells' banks. Four rounds
reach every bank of every partition. Back in function without CTRL.CLEAR, a later shot may still
get a test-mode deposit by forwarding until a step starts, so the only shot before the step lies on
other words. The step must diffuse the grid as it was before test mode, and the cells around the
four are read back after it.

Both test-mode sequences change test_mode without a core reset, between two edges of the bench's
ideal clocks. The interface specification, section Top ports, requires a core reset across every
change on silicon, because the scan mux is a plain mux, and states that the logic alone keeps the
grid, which is what these rounds check. Mutant 101 at the top (newer_written stuck at 0 in the
bank's deposit_pending) is caught only by these rounds, since the core reset that ends test mode
on silicon empties the deposit history.

Release 1.1 bench
~~~~~~~~~~~~~~~~~

Release 1.1 holds DIFFUSION to 64. Its bench is the release bench with the patch in
``eco/diffusion_limit.patch`` applied, and the ECO's sign-off (``signoff/rhc_top_eco.toml``) runs
it on the patched RTL and the ECO's netlists. The reference holds every DIFFUSION write to 64, and
the checks whose outcome the limit changes follow it: the regs run reads back eight write patterns
(0xA5C3 reads 0x40, 0x5A3C reads 0x3C), the random run reads back each random write, a write cut
by the reference reset leaves the old or the held value, and the readout run's write of 0xFF is
held to 64, so its checkerboard steps to exactly 0 and 0xFFFF. ``+cases=DIR`` lets the vectors run
read the patched copy's vectors.

A new run, ``+test=diffusion_limit``, writes 63, 64, 65, 128 and 255, reads each back (63, 64, 64,
64, 64), and after each write runs a step on 120 shots across the boundary of stripes 0 and 1 and
reads the cells around them back against the reference. On the release 1.0 RTL with the patched
bench it fails at once:

::

   BENCH FAIL ... DIFFUSION after writing 65: register 0x03 read 0x0041, expected 0x0040 (mask 0xffff)
   BENCH FAIL ... shot 877 (last 0 y 48.16 x 26.16 dose 0x0000 attr 0x00036d): expected
              0x3081a806c380036d (dose field 0x0d87), got 0x3081a806de80036d ...
   BENCH FAIL 909 failures in test diffusion_limit

The regs, resets, random, readout and vectors runs fail there too; workload and boundary pass. With
K at most 64 a step's result lies between the old cell and its neighbours, so the lane's clamp
(``rhc_stencil_lane.sv``, lines 55 to 58) can no longer act at the top. The release 1.1 coverage
therefore leaves those lines out (99.47% of lines, 98.96% of branches in run r16). The partition's
own bench still reaches them. No mutant was drawn in the new clamp of ``rhc_regs``; the failures on
the release 1.0 RTL are its test. The survivors are the six of the release top (3, 17, 24, 30, 94
and 108), with the verdicts below.

Release 1.2 bench
~~~~~~~~~~~~~~~~~

From release 1.2 the patch is part of the sources: ``tb/`` is release 1.1's patched bench, and
the top's design description runs ``+test=diffusion_limit`` with the other runs. The bench did
not change while the design changed for power, so the power changes were judged by the same runs
and checks as release 1.1. Every bench figure stayed as it was (rate 835, step 1,056, latency 15,
two-word rate 500).

The clock gates add mutants that change only power. Sign-off replaces such a mutant when a proof
shows that no output changes, and the rest survive and are listed (section Mutants). In the
release run r19 one did: partition mutant 28 (rhc_stencil.sv:84, ``control_enable`` stuck at 1),
which clocks the stencil's sequencer and slot tokens in every cycle with their values unchanged.
Two survivors are new in kind: partition mutant 102, which the held edge input lets through, and
top mutant 111, a deposit history left without reset, which the clear after reset empties.

Release 1.4 model and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds STATUS.DOSE_CLAMPED, as a patch in ``eco/dose_clamped.patch``. The model sets
the flag when a shot's product ``(dose * F) >> 15`` exceeds 0xFFFF outside readout mode, so a dose
that comes out as exactly 0xFFFF does not set it. It clears the flag on a STATUS write and on a
core reset, and reads it in STATUS bit 4. The model is not cycle-accurate, so the cycle of the set,
a set and a clear in one core cycle, and a read while shot_out_ready holds the shot back are left
to the testbench. The unit tests cover a clamp, exact 0xFFFF at the reset table (F = 0x8000) and
at F = 0xFFFF, doses one bit short of 0xFFFF, readout mode, clears by STATUS and by no other write,
and the core reset.

Two cases are new, with the same shots. Every register write of a case comes before its first
shot, so readout mode has a case of its own.

- ``dose_clamped`` keeps DOSE_TABLE[0] at 0x8000 and sets the other entries to 0xFFFF. It sends
  16 doses of 0xFFFF and 16 doses one bit short of it to cold cells, where they leave unchanged,
  then doses of 0x7FFF, 0x8000, 0x8001 and 0xFFFF to the cells that these heated, where F is
  0xFFFF, then 200 random shots around them.
- ``dose_clamped_readout`` is the same with CTRL.READOUT set.

The other cases are unchanged. A case starts after a core reset, so the flag at its end depends
on that case alone, and a testbench that reads STATUS after each case has its expected bit 4 from
the table below.

.. list-table::
   :header-rows: 1

   * - Case
     - Readout
     - Clamped shots
     - Unclamped doses of 0xFFFF
     - DOSE_CLAMPED at the end
   * - defaults
     - no
     - 0
     - 0
     - 0
   * - random_mix
     - no
     - 22
     - 0
     - 1
   * - dose_table
     - no
     - 143
     - 2
     - 1
   * - dose_clamped
     - no
     - 91
     - 25
     - 1
   * - dose_clamped_readout
     - yes
     - 0 (91 with readout off)
     - 0
     - 0
   * - the other six
     - yes
     - 0
     - 0
     - 0

No case ends with the flag at 0 after an unclamped dose of 0xFFFF, so at the end of a case that
rule is covered only by the model's unit tests, and the testbench needs a directed run for it.

The release testbench passes unchanged on the patched RTL (13 of 13 runs, rate 835, step 1,056,
latency 15, two-word rate 500). Three of its STATUS checks compare every bit after traffic (after a reset in a step, after
CTRL.CLEAR in test mode and after CTRL.CLEAR in a step), and the flag read 0 at each of them.

Release 1.4 bench
~~~~~~~~~~~~~~~~~

In release 1.4 this testbench was part of ``eco/dose_clamped.patch`` and ran on the patched copy
under ``build/eco/src``, with ``designs/rhc_top_eco.json`` (ten runs). From release 1.5 it is the
top's own bench (section Release 1.5 bench). Its reference sets DOSE_CLAMPED when its product
``(dose * F) >> 15`` exceeds 0xFFFF with READOUT at 0, and clears it on a STATUS write and at every
core reset. A shot held at the output port has passed its dose stage, so the bench takes it through
the reference as soon as it shows there, with the READOUT of that moment, and judges both its word
and the flag from that. Every STATUS read of the existing runs compares bit 4 with the reference
whenever no shot is in flight or the bit is already set. With shots in flight only a set bit is
known, because a shot sets it at its cycle 14, before it leaves. Test-mode shots outside readout
leave the bit unknown until a STATUS write or a core reset. The ``vectors`` run takes both new cases
and compares bit 4 after each case with the model's value in the table above.

The new run, ``+test=dose_clamped``, keeps HEAT_GAIN at 0 after its first phase, so the grid stays
cold and DOSE_TABLE[0] alone scales each dose.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - Check
   * - Exact 0xFFFF (SP-1)
     - At the reset table, eight doses of 0xFFFF on two warming cells and 300 doses from 0xE000 to
       0xFFFF, with gaps and stalls, leave 0.
   * - Set
     - 0x8000 at 0xFFFF and 0xAAAA at 1.5, both exactly 0xFFFF, leave 0. 0x8001 and 0xAAAB set
       the bit, and a second read still sees 1.
   * - Below the ceiling
     - Sixteen doses with one bit low at 1.0, 400 doses from 0xF000 to 0xFFFF at 1.0 and 300 up to
       0xCCCC at 1.25 leave 0. 0xCCCD at 1.25 sets it.
   * - Clear
     - STATUS writes of 0x0000, 0x0010 and 0xFFFF clear it. Writes to the addresses one bit away
       from 0x01, to HEAT_GAIN, STEP_CYCLES, PLL_CTRL and CTRL.CLEAR leave it set.
   * - Readout mode
     - Doses of 0xFFFF at 1.5 and a temperature of 0xFFFF on a saturated cell leave 0.
   * - Held at the port
     - A clamped shot held with shot_out_ready low reads 1 before it leaves. A STATUS write while it
       waits clears the bit, which stays 0 after the shot leaves. A clamping shot that passed its
       dose stage with READOUT at 1 leaves its temperature and 0 after READOUT falls, and one that
       passed with READOUT at 0 leaves 0xFFFF and 1 after READOUT rises.
   * - Set against clear
     - A clamping shot is offered at each of 12 west cycles (14 to 25) after an aligned ref edge,
       against a STATUS read and then a STATUS write raised four ref cycles after that edge. The
       edge is chosen a quarter to three quarters of a core period after a core edge, so every
       request reaches the core in the same cycle. A read in the shot's cycle 15 or later sees 1
       and a write in its cycle 14 or earlier leaves 1, so at each offset the write must leave the
       opposite of what the read saw. The shot must leave one cycle later per offset, and the
       sweep must cross once, from writes that leave 0 to writes that leave 1, with the crossing
       between the request and its acknowledge.
   * - READOUT against the set
     - The same sweep with a CTRL.READOUT write in place of the STATUS write (from release 1.5).
       Each shot must leave either with its dose and bit 4 at 1 or with its temperature and bit 4
       at 0. The new READOUT reaches only shots whose cycle 14 comes after the write's core access,
       while a STATUS write at the same access already leaves the set of a shot in cycle 14
       itself. The first shot with its temperature must therefore come exactly one offset after
       the STATUS crossing.
   * - Core reset
     - Idle with the bit set, with a clamped shot held at the port, and in clamping traffic. A
       STATUS read raised in the first ref cycle after the reset reads 0, and the bit stays 0
       through the traffic that follows at the reset table.

On the patched RTL the crossing lies at offset 20, and from release 1.5 the READOUT crossing at
offset 21:

::

   dose clamped: a STATUS write meets the shot's cycle 14 at offset 20, the shot leaving 44 cycles
     after the aligned edge (request at 26, acknowledge at 68)
   dose clamped: a READOUT write first reaches the shot's cycle 14 at offset 21

We ran the same bench on release 1.3's RTL, with only ``tb``, ``tests`` and ``model`` patched. Seven
of the ten runs fail. ``workload``, ``resets`` and ``held_resets`` pass, because they never read
bit 4 while the reference holds it at 1. The first failure of each run:

::

   random: random group 1: STATUS 0x0009, DOSE_CLAMPED expected 1
   regs: regs full buffer: STATUS 0x0009, DOSE_CLAMPED expected 1
   readout: readout dose saturation: STATUS 0x0009, DOSE_CLAMPED expected 1
   boundary: boundary DR-2: STATUS 0x0009, DOSE_CLAMPED expected 1
   vectors: vectors random_mix: STATUS 0x0009, DOSE_CLAMPED expected 1
   diffusion_limit: diffusion limit step after writing 63: STATUS 0x0009, DOSE_CLAMPED expected 1
   dose_clamped: DOSE_CLAMPED after 0x8001 at 0xFFFF: STATUS 0x0009, DOSE_CLAMPED expected 1

In ``dose_clamped`` it fails 41 checks, among them every held-port check and the sweep:

::

   DOSE_CLAMPED while a clamped shot waits at the port: register 0x01 read 0x0008, expected 0x0010 (mask 0x0010)
   dose clamped offset 14: a STATUS read saw 0 and a write left 0

On the patched copy the ten runs pass (``signoff run --only lock,design,bench``, rate 835, step
1,056, latency 15, two-word rate 500). With coverage and mutants added:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lines
     - 99.5 % (789 of 793)
   * - Branches
     - 99.0 % (309 of 312)
   * - Mutants, all
     - 27 of 30 caught (2 more proved equivalent)
   * - Mutants, control
     - 17 of 20 caught (2 more proved equivalent)

No line or branch of the new logic in ``rhc_regs`` and ``rhc_dose_scale`` is left uncovered. The
draw put one mutant into it, ``u_regs.status_clear`` stuck at 0, and ``dose_clamped`` catches it.
The six survivors (7, 17, 19, 94, 105 and 111) lie in logic that release 1.4 does not change, so no
new test was written for them.

Release 1.5 bench
~~~~~~~~~~~~~~~~~

From release 1.5 the patch is part of the sources. ``rtl``, ``tb``, ``model`` and ``tests/cases``
equal release 1.4's patched copy file for file, and ``designs/rhc_top.json`` runs
``+test=dose_clamped`` with the other nine runs. The forwarded clock port core_clk_out_west is now
core_clk_out_in, and the bench's clock checks name it so.

We ran coverage and mutants of both levels on these sources (run r39). Every run passes, with rate
835, step 1,056, latency 15 and two-word rate 500, and the figures of the top equal those of
release 1.4's ECO bench above. The partition's are those of run r21 (28 of 30 and 18 of 20 caught
with ``rhc_stripe_tb``, 100% of lines and branches).

The draw is the same as release 1.4's, and its one mutant in the new logic (``u_regs.status_clear``
stuck at 0) is caught by ``dose_clamped``. We also wrote 23 mutants of the new lines by hand into
copies of the RTL and ran the ten runs on each in the simulator. Twenty failed. Three passed: the
set one cycle late, the set two cycles late, and the flag's READOUT taken one cycle late. Both the
read and the write of the set-against-clear sweep see a late set equally, so only the crossing
offset moved (to 19 and 18), and the bench had nothing that fixes where the crossing must lie. The
READOUT phase above gives it that reference, and each of the three now fails ``dose_clamped``:

::

   (set one cycle late) dose clamped: a READOUT write first reaches the shot at offset 21 and a
     STATUS write first leaves the set at offset 19, expected one offset apart
   (READOUT one cycle late) dose clamped offset 21: a READOUT write left the shot's temperature
     field and DOSE_CLAMPED 1

Release 1.6 bench
~~~~~~~~~~~~~~~~~

Release 1.6 keeps the bench, model and vectors of release 1.5 unchanged, and changes the RTL in
three places (specification, section Release 1.6): the stencil reads the centre row again from its
banks (P1), the word store takes the new dose back and the output queue holds no dose (T1), and the
interpolation reads its fraction from the temperature register (T3).

We ran coverage and mutants of both levels on these sources (run r47). Every run passes, with rate
835, step 1,056, latency 15 and two-word rate 500. The partition covers 100% of lines and branches
(98.9% and 98.4% with ``rhc_stripe_tb`` alone) and catches 28 of 30 mutants and 18 of 20 control
mutants. The top covers 99.5% of lines and 99.1% of branches and catches 26 of 30 mutants and 18 of
20 control mutants. Two survivors lie in the changed logic, and the bench, which cannot change in
this release, lets them through:

- Partition mutant 28 raises the last sweep that reads the centre row from 128 to 160, so sweep 129
  also reads two banks that it neither writes nor uses. Nothing at the ports changes. The
  partition activity check catches it (613 and 614 reads against 608).
- Top mutant 28 inverts a bit of the output queue's read pointer increment. Since T1 that pointer
  picks only the head's time stamp, which reaches MAX_LATENCY alone, and the bench checks
  MAX_LATENCY as a bound of 1 to 16 after runs in which no queued shot waits. Before T1 the same
  pointer also picked the head's dose, which every output word checks.

The top activity bench holds the word store's new dose-field gates to their rule (table below).
With every dose field's gate opened at each write-back, it failed at the first write-back ("dose
fields of 19 word store entries loaded, expected 1").

Release 1.7 bench
~~~~~~~~~~~~~~~~~

Release 1.7 runs the same benches at both bank settings, with the setting taken from ``rhc_pkg``.
At the four-bank setting every case of release 1.6 runs with its expectations, and both levels of
release 1.6 pass their whole sign-off (run r53). At the two-bank setting the benches were run
unchanged on the grade's RTL (runs r52, r54, r55), against the model:

- The workload run passes with rate 729 milli (goal 624), step 2,090 cycles and latency 15, and
  ``+test=random``, ``resets``, ``regs``, ``readout``, ``vectors``, ``diffusion_limit`` and
  ``held_resets`` pass, so the grade's straddling shots, stencil schedule and edge cells agree
  with the model in those runs. The first run stopped on the bank's pending-deposit assertion at
  two plain shots and a straddling one (design review B2R-1), which the dispatcher's rule fixed.
- ``+test=boundary`` fails: its run of 600 straddling shots takes one every three cycles (333
  milli), below the four-bank floor of 490 that the bench still holds. The specification's floor
  at this setting is 323.
- ``+test=dose_clamped`` fails: its CTRL.READOUT offsets (14 to 25 reference cycles) were set for
  release 1.6's ratio of core to reference cycles.
- The partition bench and the activity benches still hold the four-bank spacing, edge timing,
  clear length and access counts.

The benches now derive these expectations from ``BANKS`` and ``STENCIL_CELLS`` (commit e817256):
clear length, the straddling-run floor (323 milli at two banks, 490 at four), command spacing,
outer edge timing and step read counts, with new straddling-run, word-boundary step and
clear-length checks. Every run then passes at both settings (rhc_top 14 of 14 items at each), and
at the two-bank setting the partition covers 99.1% of lines and 98.8% of branches and catches 29 of
30 mutants and 16 of 20 control mutants (run r55). Its survivors are listed in run r55.

Held state at a reset
~~~~~~~~~~~~~~~~~~~~~

A reset can only show a register without reset if it comes while that register holds a value.
The resets of the ``resets`` run fall where the traffic happens to be, so ``held_resets`` places
them: on shots in each stripe in turn, and at each of eight cycles from 14 to 21 after a lone last
shot is taken, which covers the cycle in which step_start reaches the partitions. The same eight
cycles are used for the entry into test mode. There the interface specification has core_rst_n low
across the change, and since test mode holds the reset synchronizers released, that reset meets no
core edge. Registers without reset then keep their value into test mode, which a reset in function
mode never allows.

``make reset-reach`` (``scripts/reset_reach``) runs ``resets`` and ``held_resets`` in the simulator
with a probe (``tb/rhc_reset_reach.sv``) bound into the top, outside sign-off. The probe samples
the registers of the reset mutants just after every core edge and counts the core resets that meet
each of them holding 1. The check fails if any count is zero, and it failed on the ``resets`` run
alone, before ``held_resets`` existed:

::

   RESET REACH resets: 11 core resets, upward_valid 2, u_stripe3 step_start_q 0, u_stripe2 bank 3
     newer_valid 0, cmd_valid_q of stripe 3 0, cmd_valid_q of stripe 2 0, cmd_valid_q of stripe 1 0,
     cmd_valid_q of stripe 0 1
   RESET REACH FAIL: no core reset met these registers holding 1: u_stripe3 step_start_q, u_stripe2
     bank 3 newer_valid, cmd_valid_q of stripe 3, cmd_valid_q of stripe 2, cmd_valid_q of stripe 1

With ``held_resets`` (the resets counted include the one at start-up):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Register held at 1 when a core reset came
     - ``resets`` (11)
     - ``held_resets`` (29)
   * - u_link.upward_valid, stage 0 or 1
     - 2
     - 0
   * - u_stripe3.step_start_q
     - 0
     - 2
   * - u_stripe2, bank 3, newer_valid
     - 0
     - 9
   * - cmd_valid_q of stripes 0, 1, 2, 3
     - 1, 0, 0, 0
     - 2, 1, 1, 4

The ``vectors`` run, whose cases each start from a core reset, meets newer_valid of stripe 2,
bank 3 at 8 of its resets, and the ``regs`` run at 1 (its PLL resets).

HEAT_GAIN at issue
~~~~~~~~~~~~~~~~~~

A shot issued after the acknowledge of a HEAT_GAIN write must use the new value (interface
specification, section Where requests meet), so the gain counts from the issue and not from the
dispatcher's candidate register, which a waiting shot enters earlier. ``+test=gain_at_issue``
writes DOSE_TABLE[1] = 0xC000 and then runs three rounds. Each round clears the grid, sets
HEAT_GAIN to 0x0100 and sends five shots of dose 1,000 to the centres of empty cells, one in each
stripe and the fifth in stripe 0, behind one of these:

- a last shot, whose step holds issue for 1,056 cycles at four banks and 2,090 at two,
- a last shot of dose 1,000 and a CTRL.CLEAR written during its step, so that the five wait for
  the step and then the clear,
- 20 zero doses (OUT_QUEUE_DEPTH) with shot_out_ready low, which take every output credit.

The first of the five waits in the candidate register and the others in the buffer while
HEAT_GAIN = 0x0200 is written. The bench checks that they were still waiting at the acknowledge:
STEP_BUSY reads 1 after it and at most the last shot has left, or, behind the credits,
shot_out_valid is high and no shot has left. Each of the five cells must then read exactly 2,000
in readout mode, the last shot's cell before the clear must read 0, and a dose of 1,000 on the
first cell must leave as the reference gives it from 2,000 (1,488).

The port takes one request at a time and acknowledges CTRL.CLEAR once issue resumes, so no gain
write can be acknowledged while the shots wait on a clear alone. The second round therefore writes
the gain during the step that the clear waits for. Shots still in the buffer see the cleared grid,
so their heat must survive the clear.

On the RTL of commit bbe77f6 the first cell of every round reads the old gain's heat, at both
bank settings, and the later dose on it follows from 1,000:

::

   BENCH FAIL at 13160.0 ns, core cycle 2012: HEAT_GAIN at issue, held by a step: cell (20, 8)
              reads 1000 after a dose of 1000, expected 2000 (HEAT_GAIN 0x0200 at issue)
   BENCH FAIL at 13871.1 ns, core cycle 2128: shot 11 (last 0 y 20.16 x 8.16 dose 0x03e8 attr
              0x00000b): expected 0x14808802e800000b (dose field 0x05d0), got 0x148088026e00000b
   BENCH FAIL at 26280.0 ns, core cycle 4144: HEAT_GAIN at issue, held by a step and a clear:
              cell (30, 8) reads 1000 after a dose of 1000, expected 2000 (HEAT_GAIN 0x0200 at issue)
   BENCH FAIL at 32120.0 ns, core cycle 5093: HEAT_GAIN at issue, held by the output credits:
              cell (40, 8) reads 1000 after a dose of 1000, expected 2000 (HEAT_GAIN 0x0200 at issue)

On the repaired RTL (merge 04b4070) every cell of every round reads 2,000 and the run passes at
both settings.

MAX_LATENCY saturation
~~~~~~~~~~~~~~~~~~~~~~

MAX_LATENCY has 16 bits, and a latency above 0xFFFF must read 0xFFFF. A shot that finds the
port register free raises shot_out_valid in its cycle 15 (interface specification, section
Registers), so the bench takes the issue as 15 cycles before the first cycle in which it sees
shot_out_valid high, and holds shot_out_ready low until the cycle that gives the latency it wants.
It also checks that the shot leaves in that cycle. The shots of a hold are sent one at a time, 32
cycles apart, each into an empty buffer with credits to spare, so each issues a fixed number of
cycles after its input transfer. The first shot measures that number (8 cycles at both settings),
which gives every later shot of the hold its issue cycle and so an exact latency. After the first
shot has left, the others leave one at a time, each after a MAX_LATENCY write that must leave 0,
and the register must read each shot's latency, or 0xFFFF from 65,535 on.
``+test=latency_saturation`` runs these steps:

- A core reset, after which MAX_LATENCY reads 0.
- One shot with the output ready, which must read exactly 15.
- One shot held for a latency of 40 cycles.
- 20 shots (OUT_QUEUE_DEPTH) with the first held for 1,000 cycles. They fill the port register
  and every place of the output queue, and each reads its own latency, from 1,000 up.
- One shot held for 65,535 cycles and one for 65,536, both reading 0xFFFF.
- 20 shots with the first held for 66,000 cycles, every one of which must read 0xFFFF.

The holds take 198,111 core cycles, and the run's watchdog is raised by their length in
reference cycles. On the RTL of commit bbe77f6 the latency wraps at 16 bits, at both settings:

::

   BENCH FAIL at 838920.0 ns, core cycle 136195: hold to a latency of 65536 cycles: MAX_LATENCY
              0x0000 (0) after shot 1 of 1 left, expected 0xffff (65535)
   BENCH FAIL at 1246040.0 ns, core cycle 202350: hold to a latency of 66000 cycles: MAX_LATENCY
              0x01d0 (464) after shot 1 of 20 left, expected 0xffff (65535)
   BENCH FAIL at 1246920.0 ns, core cycle 202493: hold to a latency of 66000 cycles: MAX_LATENCY
              0x0241 (577) after shot 2 of 20 left, expected 0xffff (65535)

The other 18 shots of that hold read 686 to 2,539 (642 to 2,121 at two banks, where register
accesses take fewer core cycles). The holds to 40, 1,000 and 65,535 cycles pass there. On the
repaired RTL every shot of every hold reads its figure and the run passes at both settings.

A core reset against a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core-register access that meets a core reset waits without acknowledge and completes after the
reset and its clear, and a read that the core finished before the reset may return what it read
(interface specification, sections Resets and Where requests meet). No read may return a value that
no register held. ``+test=reset_race`` writes HEAT_GAIN = 0x225F, raises a read of it on a falling
ref_clk edge and lets core_rst_n fall 1 to 201 ns after the request in 5 ns steps, 41 reads in
all. The reset lasts three reference cycles and is released a quarter period after a rising edge,
as in the bench's other core resets. The falls lie 1 ns off the rising ref_clk edges and are moved
by 0.1 ns when they would come within 0.05 ns of a core edge, so that no simulator has to order a
fall and a clock edge of the same instant. Each read must be acknowledged and return 0x225F or the
reset value 0x0100, with 0x225F when it was acknowledged before the fall and 0x0100 only after the
clear. The same sweep then writes 0x5A3C over 0x225F. Each write must be acknowledged, and
HEAT_GAIN must then read 0x5A3C, having landed after the clear, or 0x0100, having been undone by
the reset, and 0x0100 when it was acknowledged before the fall. The run fails when the sweep does
not give both outcomes of the read and both of the write.

On the RTL of commit bbe77f6 the core's read data register takes its reset value while the
acknowledge is on its way to the reference side, and 16 of the 41 reads return 0, at falls from
101 to 176 ns, at both settings. The writes pass:

::

   BENCH FAIL at 50380.0 ns, core cycle 8060: HEAT_GAIN read with core_rst_n falling 101.0 ns
              after the request: returned 0x0000, expected 0x225f or the reset value 0x0100
   reset race: 5 reads returned 0x225f and 20 the reset value, 20 writes landed after the reset
              and 21 were undone by it

On the repaired RTL, whose read word has no reset, the 16 reads return 0x225F instead (21 reads
0x225F, 20 the reset value, 20 writes landed and 21 undone) and the run passes at both settings.

Partition bench
---------------

``rhc_stripe_tb`` drives one partition with commands, steps and clears, relays its edge cells back
through four registers as the top does, with the neighbours' columns from its own grid model, and
checks every partial, edge cell and step against that model. It adds resets that the top never
gives: rst_n low in the middle of a step, and rst_n low in a cycle with a command, a step start
and a clear.

PLL ratio
---------

Both benches include ``rtl/rhc_pll_ratio.svh``, the header from which the top takes FB_DIV and
OUT_DIV, and sign-off compiles design and benches with the defines of the design description that
it judges. A speed grade's description therefore changes the ratio of the design and of the
benches together.

- The top bench runs ref_clk at +period_ns, which is 40 ns at the top. At the partition sign-off
  gives the partition's clock instead (any period under 20 ns), and the bench multiplies it by
  FB_DIV / OUT_DIV to get the reference period back.
- At the end of every run the shortest period of core_clk_out and of core_clk_out_in must lie
  within 1% of the reference period times OUT_DIV / FB_DIV. The bench prints both periods with
  the ratio.
- In every run that delivers shots both periods must also lie within 1% of the reference period
  divided by 5.5, the requirement's 137.5 MHz from the 25 MHz reference (7.273 ns at 40 ns). The
  bench holds 5.5 as a figure of its own, so a header with other dividers fails. At the partition
  the reference period comes from the header, and the check then holds the header's ratio to
  5.5.
- A core reset released after a core edge waits 0.22 of a core period, and the short core reset
  pulses start 0.11 of a period after an edge and last 0.275. They stay inside the high phase at
  any ratio. At 11 / 2 these are the 1.6, 0.8 and 2.0 ns of release 1.2.
- The watchdog counts 25,000 reference cycles. ``+test=latency_saturation`` adds its holds of
  the output, 198,111 core cycles, which take about 37,000 reference cycles at 11 / 2. Of the
  other runs ``+test=regs`` takes longest, about 11,000 at the two-bank setting.
- Time-outs on register accesses, drains and waits count the reference cycles on which they
  poll. Core work takes fewer reference cycles at a faster core clock, and they hold for every
  faster grade.
- Without +period_ns the partition bench runs at the header's core period, from the 40 ns
  reference. Its limits count cycles.

The rest already followed the clock. Step, latency, clear and ready limits count core cycles, the
register port's limits count reference cycles, and leaving test mode measures the PLL clock's
period and phase before the switch back.

With the 162.5 MHz grade's dividers, which run r20 set through descriptions of their own and
release 1.3 builds by default, every figure in cycles is the same as at 11 / 2 (run r20): rate
835, step 1,056, latency 15, two-word rate 500. The ratio check follows those dividers, and the
requirement's check does not. With FB_DIV at 13 in the header (the RTL of commit bbe77f6) every
run that delivers shots failed the latter at rhc_top, rhc_top_nw and rhc_stripe, while the
two-bank descriptions then set FB_DIV to 11 and passed it:

::

   BENCH FAIL at 109520.0 ns, core cycle 17670: core_clk_out period 6.154 ns, the requirement's
              is 7.273 ns (reference 40.000 ns / 5.5)
   BENCH FAIL at 109520.0 ns, core cycle 17670: core_clk_out_in period 6.154 ns, the
              requirement's is 7.273 ns (reference 40.000 ns / 5.5)

The header now ties 11 and 2, and every run passes both checks at both settings, with both
forwarded clocks at 7.272 ns. The ratio check fails every run on a copy of the top whose divider
ties stay 11 and 2 under a 13 / 2 description:

::

   BENCH FAIL at 127400.0 ns, core cycle 17412: core_clk_out period 7.272 ns, expected 6.154 ns
              (reference 40.000 ns x 2 / 13)
   BENCH FAIL at 127400.0 ns, core cycle 17412: core_clk_out_in period 7.272 ns, expected
              6.154 ns (reference 40.000 ns x 2 / 13)

Partition activity bench
------------------------

The specification states where the partition may spend power: every clock gate by its enable group
(section Scan and clock gates), a macro enabled only for an access whose data is used, and A_REN
kept at the inverse of A_WEN (section Memories and bank mapping). None of this shows at a port, so
sign-off's mutants cannot count it, and sign-off's bench may neither bind nor reach inside dut.
``tb/rhc_stripe_activity_tb.sv`` is a short bench of its own for that. It binds a watch into every
clock gate cell and every bank macro, so that it runs the same way on the RTL and on a netlist,
drives one partition through a reset, a clear, shots and two steps with its edge cells relayed back
through four registers, and fails when:

- a gated clock pulses, or a macro is enabled, while the partition is idle (no input and no step or
  clear for 32 cycles),
- A_REN differs from the inverse of A_WEN at any edge after reset,
- a clear does other than one write to each of the 256 words of every bank,
- a step does other than 608 reads and 256 writes in every bank (from release 1.6, 256 south reads
  and 352 reads of the centre row, 11 words a sweep over the two banks of its row's parity), or a
  north line buffer word loads other than once for each of the 128 rows.

It also fails when it finds no gate cell, other than four macros or eight line buffer gates, fewer
than 672 idle cycles, or a missing partial or step. ``make activity-check`` runs it in the
simulator on the RTL and on the synthesized netlist of the partition (``ACTIVITY_NETLIST`` names
another), and ``make signoff`` runs it after the reset check.

Top activity bench
------------------

``tb/rhc_top_activity_tb.sv`` does the same for the top's own 123 clock gates and its four shot
buffer macros, and holds the partitions' banks to the words that each command, step and clear
uses. It drives only the top's ports, with the PLL model, and binds watches into every clock gate
cell, every macro and the four partitions, whose ports the interface specification gives. So it
runs the same way on the RTL and on the top's synthesized netlist, where the partitions are black
boxes and run from their RTL. The reference period comes from the design description and the core
period from ``rtl/rhc_pll_ratio.svh``, as in the other benches.

The workload has idle windows of 200 cycles between its parts:

- every DOSE_TABLE entry, HEAT_GAIN, and six DIFFUSION writes, of which three change the value held
  (0x0120 and 0x0041 do not),
- 1,224 shots with shot_out_ready held low until the buffer is full, so that the macros' addresses
  wrap, then ready in 75% of the cycles, and a step,
- CTRL.CLEAR while idle, then 400 shots with input gaps and output stalls, CTRL.CLEAR in traffic and
  a DIFFUSION write during the step,
- a core reset while idle, one in traffic, and eight core reset pulses shorter than a cycle across a
  row sweep of a step,
- 64 cycles of scan shift.

The bench sees an issue at edge c when the partitions take its command at c + 2, and the rules of
the specification's table of clock gates (section Scan and clock gates) then follow from the shot
latency table (section Shot pipeline):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gates
     - Pulse in exactly these cycles
   * - shot buffer capture, macro k
     - the cycle after a read of macro k
   * - shot buffer skid slot k
     - once for each entry n with (n & 3) = k, after its transfer (order only, since the
       specification fixes no cycle)
   * - shot buffer head word
     - once for each entry, at least two cycles after its read (order only)
   * - dispatcher candidate
     - once for each entry, after it reached the head (order only)
   * - dispatcher issue
     - c
   * - link command stage, stripe s
     - c + 1 of each shot in stripe s
   * - link partial stage, stripe s
     - the cycle after partition s raised sum_valid, which is c + 8
   * - link edge relay, stage j
     - j cycles after the sending partition raised its edge valid
   * - link DIFFUSION copies
     - once after each core reset and once for each write that changes the value held
   * - dose scaling word store
     - c, one entry of the ring in turn
   * - dose scaling word store dose field (from release 1.6)
     - c for the entry that the issue takes, and c + 15 for the entry of the shot that reaches the
       output queue then, whose new dose is written back; write-backs follow the ring
   * - dose scaling partial, stripe s
     - c + 9 of each shot in stripe s
   * - dose scaling stage k, 10 to 14
     - c + k
   * - dose table entry e
     - once for each write of DOSE_TABLE[e], before its acknowledge
   * - output queue entries
     - c + 15, one entry of the ring in turn, for a shot that finds the port register taken or an
       older shot waiting. A shot that goes straight into the port register loads none.

The macros are held to these rules:

- Shot buffer entry n is written once into macro (n & 3) at address ((n >> 2) & 255), after its
  skid slot loaded it, and read once from there, after its write, in order (section Memories and
  bank mapping).
- A partition command taken at E reads at E + 1 exactly the words of its cells with a weight above
  zero, and writes its deposit word once, not before E + 5 (interface specification, Partition
  ports). A step writes every word of every bank once, reads it once as the south row and again
  as the centre row (608 reads a bank from release 1.6), and loads each north line buffer word once
  a row; a clear writes every word once and reads none, and line buffers load only in a step.
- A_REN is the inverse of A_WEN, and every macro stays disabled in shift.

Every gate of both levels and every macro must stay off while the design is idle, which is no shot
in flight, no step or clear and no register write for 32 cycles. To tie its own timing to the
design's, the bench also checks that shot_out_valid follows from the 15-cycle latency and that each
partition's sum_valid follows its command as the interface specification states. It fails on an unknown gated clock or macro enable, on a top gate
of no known enable group, on group sizes other than those of the specification, on a top gate that
never pulsed, and on fewer than 1,008 idle cycles. Not judged are the cycles in reset, up to the
second edge after its release, the two edges before a reset, and shift mode apart from the macros.
The partitions' other gates are judged only while idle, because the partition activity bench
covers them.

``make activity-check`` runs both benches on the RTL and on the synthesized netlists
(``ACTIVITY_TOP_NETLIST`` names another top netlist), and ``make activity-check-top-rtl`` and
``make activity-check-top-netlist`` run the top alone. In run r25 the RTL and the netlist gave the
same figures, and the four runs of ``make activity-check`` took 15 s at four threads. The top's
run includes a HEAT_GAIN write during a step with 20 shots waiting, so that the heat product's
second load is judged, and it fails if no such load came. At 137.5 MHz (run r57):

::

   ACTIVITY: 143 top gates, 108 partition gates, 20 macros, 19012 cycles judged, 1523 of them idle,
     1853 shots in, 1841 out, 13 steps, 13 clears, core clock 7.273 ns (7.272 measured)
   ACTIVITY PASS

Coverage
--------

Release 1.2 (run r19, checks coverage and mutants of each level's sign-off report, with the
release bars, so that both levels count the runs of ``rhc_tb`` alone):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Note
   * - rhc_top
     - 99.49% (784 of 788)
     - 99.03% (307 of 310)
     - not reached: the lane clamp, rhc_stencil_lane.sv:55 to 58, which can no longer act with K
       at most 64 (section Release 1.1 bench), and rhc_dispatch.sv:201, the saturation of
       step_counter
   * - rhc_stripe
     - 98.8%
     - 98.2%
     - not reached by ``rhc_tb``: the lane clamp, rhc_stencil_lane.sv:55 to 58 (333 of 337 lines,
       110 of 112 branches); 100% and 100% with ``rhc_stripe_tb`` as well (run r18)

Release 1.0 (run r13), where both levels count the runs of ``rhc_tb`` alone. Outside a release the
partition also counts those of ``rhc_stripe_tb``. That was the case in ``make verify-rhc_stripe``
and ``make verify-rhc_top`` with ``SIGNOFF_ARGS="-j 4"`` at commit a0ea838, which keeps the shot
unit's lane registers by column (build/signoff/verify_rhc_stripe and build/signoff/verify_rhc_top),
and in run r11. The RTL and the benches are the same at a0ea838 and at the release commit e3583ca,
and those runs gave the same coverage as r13.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Not reached
   * - rhc_top
     - 100% (754)
     - 99.65% (285 of 286)
     - rhc_dispatch.sv:187, the saturation of step_counter
   * - rhc_stripe
     - 100% (322)
     - 100% (105)
     -

The bank's pending deposit is covered in full without an exclusion. The branch not reached at the
top needs 65,535 core cycles without a group end, and changes nothing that a port shows (mutant 94
below). Two exclusions remain:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Code
     - Reason
   * - rhc_dispatch
     - ``default:`` of the state case
     - The state register only ever takes the five named codes of its three bits.
   * - rhc_stencil
     - ``if (half == 1'(HALVES - 1))``
     - With four stencil cells a word takes one cycle, so half stays 0 and the slot advances every
       cycle.

Mutants
-------

Both tops at both bank settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bench of ``+test=gain_at_issue``, ``+test=latency_saturation`` and ``+test=reset_race``
on the repaired RTL we ran ``signoff run signoff/rhc_top_b2.toml --only
lock,design,bench,coverage,mutants`` and the same for ``signoff/rhc_top.toml``. Every run passes at
both settings.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Lines, branches
     - Mutants, all (bar 85%)
     - Mutants, control (bar 70%)
   * - rhc_top_b2, before the relock check
     - 99.57% (935 of 939), 99.50% (399 of 401)
     - 25 of 30, 83.3%
     - 17 of 20, 85%
   * - rhc_top_b2 (run r57)
     - 99.57% (935 of 939), 99.50% (399 of 401)
     - 26 of 30, 86.7%
     - 17 of 20, 85%
   * - rhc_top_b2 (run r58), mutant 14 undecided
     - 99.57% (935 of 939), 99.50% (399 of 401)
     - 25 of 30, 83.3%
     - 17 of 20, 85%
   * - rhc_top, before the queue latency holds
     - 99.55% (881 of 885), 99.46% (370 of 372)
     - 26 of 30, 86.7%
     - 18 of 20, 90%
   * - rhc_top
     - 99.55% (881 of 885), 99.46% (370 of 372)
     - 28 of 30, 93.3%
     - 18 of 20, 90%

The lines and branches not reached are the lane clamp, rhc_stencil_lane.sv:55 to 58, which K at
most 64 cannot reach (section Release 1.1 bench). Three survivors got better tests:

- Two-bank mutant 18 (ref_clk inverted at the PLL's REF_CLK pin) restarted the core clock 35.63
  reference cycles after a PLL_CTRL.RESET. The ``regs`` run now holds that stop to 36 to 36.5
  cycles, the 16-cycle pulse and the PLL model's lock on the 20th rising edge after it.
- Four-bank mutants 30 (bit 2 of the output queue's read pointer increment inverted) and 31 (a
  constant bit inverted in the head select of a queue place) read another place's time stamp,
  which reaches MAX_LATENCY alone. The holds of a full queue in ``+test=latency_saturation``
  give every queued shot an exact latency, and both mutants now fail there (1,042 read where
  1,178 was due, and 2,275 where 2,309 was due, in runs of the new bench on sign-off's mutated
  top).

The same RTL and bench gave two figures at ``rhc_top_b2``. Mutant 14 (below) changes no output.
In run r57 sign-off proved that within its limit and replaced the mutant with one that the bench
catches; in run r58, on another machine, the proof ran out of its 20 s of CPU time, so 14 counts
as a survivor and the all-class item fails at 83.3%. That item is listed in ``signoff/pending`` as
a 'tool:' row, and ``make lane-mutant-proof`` stands in for the proof.

The other survivors change nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 9 5 22 64

   * - Level
     - No.
     - Change
     - Verdict
   * - rhc_top_b2
     - 7
     - u_stripe1.edge_lo_in_valid_q inverted (rhc_stripe.sv:53)
     - The input's data register loads only with the valid, so it keeps the last lower edge cell.
       With the valid inverted, the stencil's hold register loads that register in every cycle
       without an arrival and so holds the same cell a cycle later. At two stencil cells a lower
       edge cell arrives 12 cycles before its use, and the next one after that use (measured on
       every stripe in ``+test=boundary``), so every use takes the same cell. At four cells the
       cell arrives one cycle before its use, where the hold register would still hold the one
       before.
   * - both
     - 8
     - u_link.upward_valid never reset (rhc_stripe_link.sv:146)
     - As mutant 7 of run r19 (section Release 1.2 survivors answered). A stale bit after a reset
       sets a neighbour's held lower edge cell while it is idle, and in the next step each fresh
       cell arrives before its use and replaces it. The four-state reset check on a copy with this
       change (``scripts/reset_xcheck --design designs/rhc_top_b2.json --replace
       rtl/rhc_stripe_link.sv=COPY``) fails through the partitions' assertions, five of them, from
       7,784.7 ns, where the unchanged RTL passes (2,284 core cycles watched, 6 shots).
   * - rhc_top_b2
     - 14
     - bit 0 of the low partial product inverted, u_stripe0 lane 0 (rhc_stencil_lane.sv:40)
     - The low partial product enters the sum at weight 1, beside the high one at weight 16 and
       the centre at weight 256, whose bit 0 is 0. Inverting its bit 0 flips bit 0 of the sum and
       carries into no other bit, and the shift right by eight drops that bit, so the result is
       the same. ``make lane-mutant-proof`` synthesizes the lane with that bit inverted and the
       equivalence checker proves the netlist equal to both the mutated copy and the lane's RTL.
       With bit 8 inverted instead (``LANE_MUTANT_BIT=8``) the proof against the lane's RTL finds
       them unequal and the target fails (run r58).
   * - rhc_top_b2
     - 15
     - A_REN stuck at 1 at shot buffer macro 3 (rhc_sram_256x64.sv:18)
     - A write then also reads, and the macro drives the written word on A_DOUT. Its capture flop
       loads only in the cycle after a read, at the edge before any later write changes A_DOUT, so
       no output uses that word. The top activity bench holds A_REN to the inverse of A_WEN, and
       on a copy with A_REN tied to 1 it fails from 912.6 ns on (``scripts/activity_check --level
       top --grade b2 --replace rtl/rhc_sram_256x64.sv=COPY``, "A_REN is not the inverse of
       A_WEN"), where the unchanged RTL passes.
   * - rhc_top_b2
     - 31
     - ``~sweep_enable`` stuck at 1 in port_free, u_stripe1 bank 0 (rhc_bank.sv:52)
     - A deposit could then be written in a cycle of the stencil's access. A deposit is pending
       only between a shot's cycle 6 and the first cycle in which its bank is not read, and the
       dispatcher starts a step 10 cycles after the last issue, so none is pending in a step. The
       bank's assertion that no step or clear starts with a deposit unwritten holds in every run.
   * - rhc_top
     - 20
     - ``sweep < 8'd128`` stuck at 1 in read_now, u_stripe0 (rhc_stencil.sv:192)
     - As mutant 19 of run r19 (section Release 1.2 survivors answered): extra reads of rows 0
       and 1 in sweeps 128 and 129 that nothing uses, caught by both activity benches.
   * - both
     - 93, 94
     - step_counter[15] stuck at 0 (rhc_dispatch.sv:251)
     - As mutant 94 of run r19. STEP_CYCLES reads the counter at the end of a step of fixed
       length, 1,056 or 2,090 cycles after the group's last shot, so bit 15 is 0 whenever it is
       read.
   * - rhc_top_b2
     - 100
     - u_stripe1.u_stencil.g_pair.compute_delay never reset (rhc_stencil.sv:347)
     - The stencil's control clock runs while either stage of the pair holds a valid token, and
       the stage before it resets, so two edges of the synchronized reset empty both stages. At
       the entry into test mode a stale token runs out in test mode, where its writes reach only
       the disabled macros.
   * - both
     - 109, 110
     - load condition of the register port's access registers inverted (rhc_reg_port.sv:178)
     - As mutant 105 of run r19. The registers then load the holding registers in every core cycle
       but the access's, and those change only when a request is accepted, two core edges before
       the core can see it, so both designs take the same word. The 82 core resets of
       ``+test=reset_race`` across an access let it through too, since a core reset touches
       neither the holding registers nor the port's request.

Release 1.2 survivors answered (run r21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r21 answers every survivor of run r19 with a test, or with the reason that no port shows it
and the run or proof behind that reason. The design and the draw are release 1.2's, so the mutants
carry r19's numbers. The figures count ``rhc_tb`` alone at the top, and at the partition both
without and with ``rhc_stripe_tb``. The runs before the changes repeated run r19's figures and,
with both benches, run r18's. The release run r24, with the release bars on the same design and
the new benches, gave the same figures: 27 of 30 (90%) and 17 of 20 (85%) at the top, 28 of 30
and 16 of 20 at the partition, with the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level, benches
     - All, before
     - All, r21
     - Control, before
     - Control, r21
   * - rhc_top, ``rhc_tb``
     - 26 of 30, 86.7%
     - 27 of 30, 90%
     - 17 of 20, 85%
     - 17 of 20, 85%
   * - rhc_stripe, ``rhc_tb``
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 16 of 20, 80%
     - 16 of 20, 80%
   * - rhc_stripe, both benches
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - 18 of 20, 90%

Four survivors, 19 at the top and 21, 28 and 104 at the partition, change only power or a
macro's pins. The specification states each of those rules, so the partition activity bench
(section Partition activity bench) checks them, on the RTL and on the netlists. Each was written by hand into a copy of the RTL under
``build/activity/mutant_copies`` and run as

.. code-block:: text

   scripts/activity_check --replace rtl/rhc_stencil.sv=build/activity/mutant_copies/rhc_stencil_28.sv \
     --simulator tools/simulate --work build/activity/rtl_28

with ``rhc_stencil_19.sv``, ``rhc_stencil_21.sv`` and
``rtl/rhc_sram_256x64.sv=build/activity/mutant_copies/rhc_sram_256x64_104.sv`` for the others. A copy
changes the module, so mutant 104 hits all four banks and not bank 0 alone. The unchanged RTL
passes. Each copy fails:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change in the copy
     - First failure
   * - 28
     - control_enable tied to 1
     - ``u_stencil.u_control_gate`` pulsed while the partition was idle (860 times)
   * - 19
     - ``sweep < 8'd128`` tied to 1 in read_now
     - step: each bank read 260 words and wrote 256, expected 256 of each
   * - 21
     - ``token_capture.has_row`` tied to 1 in line_load
     - step: each line buffer gate pulsed 130 times, expected 128
   * - 104
     - A_REN tied to 1
     - A_REN 1 with A_WEN 1, at the first write of the clear

Run r25 repeated sign-off's bench and mutant checks of the top on the current sources
(``signoff run signoff/rhc_top.toml --only lock,design,bench,mutants``). The draw and the survivors
are those of run r21 (7, 17, 19, 94, 105 and 111), with 27 of 30 and 17 of 20 caught. Mutant 19
changes only power, and 7 and 111 only what follows a core reset, where the top activity bench
sees an extra load or write. Each was written into a copy under ``build/activity/mutant_copies``
and run as

.. code-block:: text

   scripts/activity_check --level top --replace rtl/rhc_bank.sv=build/activity/mutant_copies/rhc_bank_111.sv \
     --simulator tools/simulate --work build/activity/top_rtl_rhc_bank_111

with ``--netlist build/rhc_top/synth/rhc_top.v`` added for the netlist. Mutant 7 changes the top
itself, so it runs on the RTL only. The copies change every instance of their module, and the one
of mutant 111 starts newer_valid at 0, as sign-off's two-state simulation does. Each copy fails:

.. list-table::
   :header-rows: 1
   :widths: 8 26 14 52

   * - Mutant
     - Copy
     - Failures, RTL and netlist
     - First failure
   * - 19
     - ``rhc_stencil_19.sv``, read_now without ``sweep < 8'd128``
     - 48, 48
     - after each step, each bank of every partition read 260 words and wrote 256
   * - 111
     - ``rhc_bank_111.sv``, newer_valid without reset
     - 16, 16
     - after the core reset in traffic, every bank writes its last deposit again
       (``u_stripe0.g_bank[0]`` wrote address 236 with no deposit due there)
   * - 7
     - ``rhc_stripe_link_7.sv``, upward_valid without reset
     - 3, not run
     - after a core reset pulse shorter than a cycle in a step, the last upward relay stage of each
       pair pulsed without an upper edge cell 3 cycles before

Two changes of the kind that sign-off replaces when a proof shows no change at a port also fail at
once: the DIFFUSION copies' gate enabled in every cycle (pulsed with no change of DIFFUSION) and
each stripe's command stage loaded by any stripe's command (pulsed without a command for stripe
1). Mutants 17, 94 and 105 change no clock gate and no macro access.

Every survivor, by its number in ``mutants/mutants.csv`` of runs r19 and r21:

.. list-table::
   :header-rows: 1
   :widths: 7 5 20 68

   * - Level
     - No.
     - Change
     - Verdict
   * - top
     - 27
     - u_stripe3.step_start_q never reset
     - Caught by ``+test=held_resets``. The core reset across the entry into test mode meets no core
       edge, so step_start_q keeps the 1 of the cycle in which a step starts, and partition 3
       starts a step at the first scan_clk edge. The bench leaves test mode without a reset, as the
       interface specification allows for a check of the logic alone, while that step still runs.
       The step then writes partition 3's rows in function mode, and the checkerboard reads back
       changed (``dose 0x0fff`` where 0 was due, run r21's ``mutants/runs/27.log``). Release 1.0's
       mutant 30 below is the same change, and its reason missed the exit without a reset.
   * - top
     - 19
     - ``sweep < 8'd128`` stuck at 1 in read_now, u_stripe0
     - Caught by the partition activity bench, and by the top activity bench at RTL and on the
       top's netlist (run r25). At the ports nothing shows: the extra reads of rows 0 and 1 in
       sweeps 128 and 129 are neither loaded nor sent as edge cells, and the next shot read of each
       bank replaces the captured word before a shot uses it.
   * - stripe
     - 21
     - ``token_capture.has_row`` stuck at 1 in line_load
     - Caught by the partition activity bench. At the ports nothing shows: the loads of sweeps 128
       and 129 are overwritten in sweeps 0 and 1 of the next step, before the first compute in
       sweep 1 reads a line buffer. line_north takes zero in sweep 0, and west_carry and east_saved
       are taken in sweep 1 before their use.
   * - stripe
     - 28
     - control_enable stuck at 1
     - Caught by the partition activity bench, at RTL and on the netlists. Changes only power.
   * - stripe
     - 104
     - ``write`` stuck at 0 in ``~write`` at A_REN, bank 0
     - Caught by the partition activity bench. At the ports nothing shows: a write then also reads,
       and no capture uses the word that the macro drives back, because every use of a bank's
       capture register follows a read of that bank in the cycle before.
   * - top
     - 7
     - u_link.upward_valid never reset
     - No port shows it. The ``resets`` run meets stage 0 or 1 holding 1 at two core resets (section
       Held state at a reset). A reset lasts two core edges, so stages 2 and 3 may keep such a bit,
       and at the entry into test mode every stage keeps its bit. A stale bit sets the neighbour's
       held lower edge cell while it is idle. In the next step the fresh cell for each use arrives
       one cycle before the use and replaces the held one, and the use clears the flag, so every
       use takes the same cell as in the design. The four-state check catches it through the
       partitions' assertions (section Reset checks of mutated copies), and the top activity bench
       through the relay stages' extra loads (run r25).
   * - top
     - 111
     - u_stripe2, bank 3, newer_valid never reset
     - No port shows it. ``held_resets`` meets newer_valid holding 1 at 9 core resets, ``vectors``
       at 8. With newer_written reset and newer_valid kept, the bank writes its newest deposit,
       which its word already holds or was about to take, since a step or a clear would have
       emptied the history. The clear that follows every core reset then zeroes the word and
       empties the history before shot_in_ready rises. At the entry into test mode the macros are
       disabled and the clear after the reset runs in test mode. The top activity bench catches
       the extra write of the old deposit after a reset (run r25).
   * - stripe
     - 103
     - cmd_valid_q never reset
     - Caught by ``rhc_stripe_tb``, which a release leaves out (runs r18 and r21). At the top no
       port shows it. ``held_resets`` meets cmd_valid_q holding 1 in every partition. A reset
       lasts two core edges, and cmd_valid_q takes the link's reset 0 at the first while the shot
       unit is still in reset. At the entry into test mode the stale command is taken in test mode,
       where its deposit reaches only the history of a disabled macro, which the clear after the
       reset empties before any shot.
   * - stripe
     - 98
     - the token's valid bit stuck at 1 in lo_send
     - Caught by ``rhc_stripe_tb`` at the partition's edge outputs (runs r18 and r21). At the top no
       port shows it. The edge outputs are clocked only while a step runs, and the one extra cell is
       a zero sent in the second cycle of the first step after a reset, whose token still carries
       the sweep 0 of the reset. It sets the lower neighbour's held upper cell, which the fresh
       cell of row 0 replaces before its first use.
   * - stripe
     - 102
     - edge_hi_in_valid_q stuck at 1
     - No port shows it, at either level. The hold register then copies the input register in
       every cycle. An upper edge cell reaches the input register 6 cycles after its capture, is
       used 9 cycles after it, and the next one arrives 8 cycles after the first (specification,
       section Diffusion step), so each use takes the same cell. The partition's assertion that a
       cell arrived before its use is left out of mutant runs.
   * - top
     - 17
     - ref_clk inverted at the PLL's REF_CLK
     - No port shows it, as release 1.0's mutant 17 below: LOCK rises half a reference period
       earlier after each PLL reset, and the specification gives neither the lock time nor a phase
       between the core clock and ref_clk.
   * - top
     - 94
     - step_counter[15] stuck at 0
     - No port shows it. The counter is set to 0 in the cycle that the last shot of a group issues,
       the only way into GROUP_SETTLE and so into STEP_WAIT, and STEP_CYCLES takes it only in
       STEP_WAIT. A step's length is fixed (specification, section Diffusion step), so the counter
       is 1,054 when read and bit 15 is never 1 there. The workload run reads STEP_CYCLES 1,056.
       The saturation branch at rtl/rhc_dispatch.sv:201 is the one branch that coverage does not
       reach.
   * - top
     - 105
     - load condition of access_wdata inverted
     - No port shows it. The register then loads hold_wdata in every core cycle but the one that
       takes the access, so it holds the word of the edge before. hold_wdata changes only when the
       port accepts a request, which needs the previous one acknowledged or cut by ref_rst_n.
       After an acknowledge, core_acknowledge blocks the access until request_core has been seen
       low, and the new request rises at least one ref_clk cycle after its acceptance. After
       ref_rst_n, the request falls at once and is seen low two core edges later, long before the
       port's synchronized reset lets a new one in. In test mode ref_rst_n resets nothing, so only
       an acknowledge frees the port, and a stopped scan_clk only delays the same order of events.
       The bus driven with other values while no request is open (``held_resets``) does not reach
       it, because the port copies reg_wdata only when it accepts a request.

Release 1.2 (run r19, with the release bars: both levels count the runs of ``rhc_tb`` alone):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - rhc_top
     - 26 of 30 caught, 86.7%
     - 17 of 20 caught, 85%
   * - rhc_stripe
     - 28 of 30 caught, 93.3%
     - 16 of 20 caught, 80% (18 of 20, 90%, with ``rhc_stripe_tb`` as well)

Sign-off set six of the partition's drawn mutants aside without proof and drew others, as it
does for a change of a RAM's idle pins, unused reads, order of words or scan mode. The survivors of
run r19, by their number in ``mutants/mutants.csv`` of that run:

.. list-table::
   :header-rows: 1
   :widths: 7 5 22 22 44

   * - Level
     - No.
     - Place
     - Change
     - Verdict
   * - top
     - 7
     - rhc_stripe_link.sv:146
     - upward_valid never reset
     - As release 1.0's mutant 24 below.
   * - top
     - 17
     - rhc_top.sv:49
     - ref_clk inverted at the PLL's REF_CLK
     - As release 1.0's mutant 17 below.
   * - top
     - 19
     - rhc_stencil.sv:167, u_stripe0
     - ``sweep < 8'd128`` stuck at 1 in read_now
     - As release 1.0's mutant 3 below.
   * - top
     - 27
     - rhc_stripe.sv:51, u_stripe3
     - step_start_q never reset
     - As release 1.0's mutant 30 below.
   * - top
     - 94
     - rhc_dispatch.sv:189
     - step_counter[15] stuck at 0
     - As release 1.0's mutant 94 below.
   * - top
     - 105
     - rhc_reg_port.sv:178
     - load condition of access_wdata inverted
     - As release 1.0's mutant 108 below.
   * - top
     - 111
     - rhc_bank.sv:53, u_stripe2, bank 3
     - newer_valid never reset
     - No input shows it. The dispatcher clears the grid after every core reset (specification,
       section Resets), and the clear's history_clear empties the deposit history before
       shot_in_ready rises, so no shot meets a stale entry. A stale pending deposit before that
       clear writes one word, which the clear then sets to zero. The specification (section
       Deposits) has a reset empty the history; this copy leaves that to the clear that always
       follows.
   * - stripe
     - 21
     - rhc_stencil.sv:225
     - ``token_capture.has_row`` stuck at 1 in line_load
     - As release 1.0's mutant 17 below: the line buffers also load in sweeps 128 and 129, and
       nothing reads them before sweeps 0 and 1 of the next step load them again.
   * - stripe
     - 28
     - rhc_stencil.sv:84
     - control_enable stuck at 1
     - Changes only power. The stencil's sequencer and slot tokens are then clocked in every
       cycle and load the values that they hold. The bench stays as locked.
   * - stripe
     - 98
     - rhc_stencil.sv:299
     - the token's valid bit stuck at 1 in lo_send
     - Survives ``rhc_tb`` and is caught by ``rhc_stripe_tb`` (run r18), which a release leaves
       out; release 1.0's mutant 105 below.
   * - stripe
     - 102
     - rhc_stripe.sv:51
     - edge_hi_in_valid_q stuck at 1
     - No input shows it. Since release 1.2 the input's data register loads only with the input's
       valid, so it keeps the last upper edge cell. With the valid stuck, the stencil's hold
       register loads that register in every cycle and so holds the last cell that arrived. An
       upper edge cell reaches the input register 6 cycles after its capture and is used 9 cycles
       after it (specification, section Diffusion step), and no newer cell arrives before that use
       (the assertion at rhc_stencil.sv:421), so each use takes the same cell as in the design.
   * - stripe
     - 103
     - rhc_stripe.sv:51
     - cmd_valid_q never reset
     - Survives ``rhc_tb`` and is caught by ``rhc_stripe_tb`` (run r18), which a release leaves
       out; release 1.0's mutant 109 below.
   * - stripe
     - 104
     - rhc_sram_256x64.sv:22, bank 0
     - ``write`` stuck at 0 in ``~write`` at A_REN
     - As release 1.0's mutant 110 below.

Mutants 98 and 103 count against the partition's release figure. With both benches, as in the
record build of run r18 (the same design and draw), the partition catches 18 of 20 in control and
the same 28 of 30 in all modules.

Release 1.0 (run r13):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - rhc_top
     - 26 of 30 caught, 86.7%
     - 18 of 20 caught, 90%
   * - rhc_stripe
     - 28 of 30 caught, 93.3%
     - 17 of 20 caught, 85%

At the partition two control mutants survive ``rhc_tb`` and are caught by ``rhc_stripe_tb``: 105
(the token's valid bit stuck at 1 in lo_send) and 109 (cmd_valid_q never reset). With both
benches, as in the runs at a0ea838 and in run r11, the partition catches 19 of 20 in control (95%)
and the same 28 of 30 in all modules. The figure without the partition's bench is the one that
binds at a release.

Mutants that a proof showed to change no output are replaced and not listed (four at the top,
three at the partition), and so is one at the partition that inverts an address bit of a bank at
every access. Every survivor of both levels in run r13 is below, by its number in
``mutants/mutants.csv`` of that run.

.. list-table::
   :header-rows: 1
   :widths: 7 5 22 22 44

   * - Level
     - No.
     - Place
     - Change
     - Verdict
   * - top
     - 3
     - rhc_stencil.sv:129, u_stripe0
     - ``sweep < 8'd128`` stuck at 1 in read_now
     - No input shows it. The stencil then also reads rows 0 and 1 in sweeps 128 and 129. Their
       words are never loaded into the line buffers or sent as edge cells, since has_row is 0, and
       the next shot read of the bank replaces the captured word before any shot uses it. A shot
       in test mode may read the other stale word, but its contents are undefined.
   * - top
     - 17
     - rhc_top.sv:49
     - ref_clk inverted at the PLL's REF_CLK
     - No check from the specification shows it. The PLL model counts its lock cycles on the other
       reference edge, so after each PLL reset LOCK rises half a reference period earlier,
       PLL_CTRL.LOCK reads 1 one ref_clk cycle earlier and the core clock starts earlier. The
       specification gives the core clock no defined phase after a PLL reset, and the lock time is
       the PLL's own.
   * - top
     - 24
     - rhc_stripe_link.sv:91
     - upward_valid never reset
     - Caught by the four-state reset check on a copy with this change (below), through the
       partitions' assertions, which sign-off leaves out of its mutants. At the ports no input
       shows it. A core reset of two edges can leave stale valid bits in the last two relay
       stages, which set a neighbour's held edge cell while it is idle. Every use of that cell in a
       later step comes one cycle after a fresh edge cell, which overwrites it.
   * - top
     - 30
     - rhc_stripe.sv:51, u_stripe3
     - step_start_q never reset
     - No input shows it. In function the partitions' reset comes from the core reset
       synchronizer, which holds it over at least two core edges, after power-up and relock too.
       step_start_q takes 0 from the link's reset register at the first of them, while the stencil
       is still held in reset. Only on entering test mode can the reset end with no edge, because
       test_mode bypasses the synchronizer. A step_start_q left at 1 then starts a step in
       partition 3 at the first scan_clk edge. Steps in test mode change no cell and shots then
       have undefined contents. That step's step_done never moves the dispatch, which waits for
       all four partitions, a step_start of its own restarts the sweep, and the core reset that
       ends test mode abandons the step.
   * - top
     - 94
     - rhc_dispatch.sv:175
     - step_counter[15] stuck at 0
     - No input shows it. step_counter is cleared when a group's last shot issues and is read into
       STEP_CYCLES when the step ends, about 1,070 cycles later at most, so bit 15 is 0 whenever it
       is read. The change only turns the saturation at 0xFFFF into a wrap.
   * - top
     - 108
     - rhc_reg_port.sv:178
     - load condition of access_wdata inverted
     - No input shows it. The register then loads hold_wdata on every core edge without an access
       and holds it at the access. hold_wdata changes only when a request is accepted, at least one
       reference cycle and the two edges of the request synchronizer before the core can take the
       access, so both designs hold the same word. A reference reset drops core_request at once,
       and the port accepts a new request only after its synchronized reset releases, at least two
       ref_clk cycles later and long after the request synchronizer has fallen.
   * - stripe
     - 17
     - rhc_stencil.sv:199
     - has_row stuck at 1 in line_load
     - No input shows it. The line buffers then also load in sweeps 128 and 129, word by word after
       each word was used, as in any other sweep. Nothing reads them after the last compute, and
       sweeps 0 and 1 of the next step load both buffers again, the north one from zero, before the
       first compute.
   * - stripe
     - 30
     - rhc_stripe.sv:51
     - edge_lo_in_valid_q stuck at 1
     - No input shows it. With four stencil cells the lower edge cell arrives exactly one cycle
       before its use, six cycles after its capture against seven, as the interface specification
       fixes. Holding the input in every cycle therefore gives the same cell at each use.
   * - stripe
     - 105
     - rhc_stencil.sv:273
     - the token's valid bit stuck at 1 in lo_send
     - Survives ``rhc_tb`` and is caught by ``rhc_stripe_tb``, which a release leaves out.
   * - stripe
     - 109
     - rhc_stripe.sv:51
     - cmd_valid_q never reset
     - Survives ``rhc_tb`` and is caught by ``rhc_stripe_tb``, which a release leaves out.
   * - stripe
     - 110
     - rhc_sram_256x64.sv:22, bank 0
     - ``~write`` stuck at 1 at A_REN
     - No input shows it. The macro model writes through, so a write then also drives the written
       word on A_DOUT. Every use of a bank's capture register follows a read of that bank in the
       cycle before, never a write. In test mode the disabled macro keeps the word of its last
       access on A_DOUT, but shots then have undefined contents.

Reset checks of mutated copies
------------------------------

The four-state reset check was run at commit a0ea838 on copies of the RTL, each with one reset-less
mutant written into it. In each copy the register was moved into a process without reset. The copy
for mutant 30 changes the module, so it drops the reset of step_start_q in all four partitions and
not only in u_stripe3. The check ran as

.. code-block:: text

   scripts/reset_xcheck --design designs/rhc_top.json \
     --replace rtl/rhc_stripe_link.sv=build/scan/mutant_copies/rhc_stripe_link_24.sv \
     --simulator tools/simulate --work build/scan/xcheck_a0ea838_24

with ``rtl/rhc_stripe.sv=build/scan/mutant_copies/rhc_stripe_30.sv`` for mutant 30 and without
``--replace`` for the unchanged RTL (work folders ``xcheck_a0ea838_30`` and ``xcheck_a0ea838_rtl``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - Result
   * - unchanged RTL
     - pass, 2,287 core cycles watched, 6 shots
   * - mutant 24 (upward_valid)
     - fail, exit 1. From 810.8 ns, right after the core reset is released, the unknown relay bits
       trip the partitions' assertions, 14 in all: 6 edge cells left over from the previous step
       and 8 edge cells overwritten before use.
   * - mutant 30 (step_start_q)
     - pass, as expected from its reason above

Logic that never acts
---------------------

The coverage exclusions, the survivors and the mutants that a proof showed to change no output were
read for logic whose every change is invisible at every port. Two cases served no function and
were removed from the RTL: the bank's second pending deposit entry, which was never pending, and
the shot unit's lane registers of cells 2 and 3, which copied those of cells 0 and 1. The rest is
kept, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Logic
     - Reason to keep it
   * - ``sweep < 128`` in the stencil's read_now, ``has_row`` in line_load
     - saves SRAM reads and line-buffer loads in sweeps 128 and 129, whose data nothing uses
   * - the dispatcher's ``if (issue)`` load of the command registers
     - saves power, since the partitions read them only with cmd_valid
   * - ``A_REN = ~write`` in the SRAM wrapper
     - keeps a write from also reading, so the macro does not drive the written word onto its
       output; no capture uses that word, so this saves power only
   * - the saturation and upper bits of step_counter
     - the register STEP_CYCLES has 16 bits in the interface specification
   * - the lower edge valid, and ``half`` with its compares in the stencil
     - act in the accepted two-cell build (STENCIL_CELLS = 2)
   * - the edge logic of stripes 0 and 3 at the grid's outer edges
     - the four partitions are one hardened block
   * - resets of synchronizer outputs, token_capture and upward_valid
     - the synchronized reset lasts two edges, so these never change a port, but upward_valid
       without its reset trips the partitions' edge assertions (mutant 24 above)
   * - the reset of step_start_q
     - the reset across the entry into test mode meets no edge, and without it a step starts in
       test mode (mutant 27 of run r21, caught by ``+test=held_resets``)
   * - the load enable of the register port's access registers
     - qualifies the clock-domain crossing of the held write data
   * - the dispatcher's ``default:`` state branch
     - a defensive branch of a three-bit state that takes five codes
