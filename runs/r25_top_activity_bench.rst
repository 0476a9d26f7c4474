Top activity bench
==================

Run r25 extends the project's own activity check from the partition to the top. Sign-off's bench
may not look inside the design, so mutants that change only which clock gates pulse or which macro
accesses happen survive it (top mutant 19 in runs r19, r21 and r24). The partition's activity
bench already judged its 27 gates and 4 banks. The new bench ``tb/rhc_top_activity_tb.sv`` drives
the top's ports and holds all 123 of the top's own gates, its four shot buffer macros and the
partitions' bank accesses to the rules of the specification's sections Scan and clock gates,
Power, Memories and bank mapping and Shot pipeline.

::

   $ make activity-check
   ACTIVITY: 27 gates, 4 macros, 860 idle cycles watched, 80 shots, 80 partials, 3 steps and clears, clock 6.154 ns
   ACTIVITY PASS                                                     (partition, RTL and netlist)
   ACTIVITY: 123 top gates, 108 partition gates, 20 macros, 17052 cycles judged, 1354 of them idle,
             1832 shots in, 1818 out, 11 steps, 13 clears, core clock 6.154 ns (6.154 measured)
   ACTIVITY PASS                                                     (top, RTL and netlist)

The four simulations take 17.5 s on four threads. The figures above are from the 162.5 MHz tree;
the first runs, on release 1.2's sources at 7.273 ns, judged 16,675 cycles with the same verdicts.

What the bench holds
--------------------

- Each gate of an issue-timed group pulses exactly in the cycle that the shot latency table gives
  it, counted from the issue cycle, which the bench finds from the partitions taking the command two
  cycles later. Skid slots, the head word and the dispatcher's candidate are held to order and
  count, because the specification gives them no cycle.
- Shot buffer entry n is written once to macro (n & 3) at address ((n >> 2) & 255) and read once,
  in order. Every macro keeps A_REN the inverse of A_WEN and stays disabled in scan shift.
- All 231 gates and 20 macros stay off while the design is idle.
- The workload: every register write, 1,224 shots that wrap the buffer's addresses, stalls, two
  CTRL.CLEAR writes, core resets idle, in traffic and eight shorter than a cycle during a step, and
  scan shift.

Mutants
-------

Sign-off's mutant run of the top at this commit's parent (11.3 min) left the survivors of run r21:
7, 17, 19, 94, 105 and 111 (27 of 30 caught, 17 of 20 in control). Each survivor that changes a
gate or a macro access was written into a copy of the RTL (``--replace SOURCE=COPY``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Mutant
     - RTL
     - Netlist
     - First failure
   * - 19, ``rhc_stencil.sv`` read_now
     - fails
     - fails
     - each bank read 260 words and wrote 256 in a step
   * - 111, newer_valid without reset
     - fails
     - fails
     - after the reset in traffic every bank writes its old deposit again
   * - 7, upward_valid without reset
     - fails
     - not run
     - after a sub-cycle reset during a step the last upward relay stages pulse with no edge cell
   * - DIFFUSION copies' gate held on (made by hand)
     - fails
     -
     - pulse with no change of DIFFUSION
   * - every stripe's command stage loaded by any command (made by hand)
     - fails
     -
     - pulse without a command for that stripe

Mutants 17, 94 and 105 change no gate or macro access, so this bench cannot see them. Sign-off
still counts 19, 7 and 111 as survivors.

What was not checked
--------------------

- Mutant 7 was not run on a netlist, which would need the mutated top synthesized.
- Each mutant copy changes every instance of its module (all four partitions, all 16 banks), where
  sign-off mutates one. The copy of mutant 111 starts newer_valid at 0, as sign-off's two-state run
  does.
- The output queue's rule, that an entry loads only for a shot that waits for the port register,
  is the bench's reading of the specification, which does not state the bypass.
- Not judged: the cycles of a reset up to two edges after its release and the two edges before it,
  scan shift apart from the macros, CTRL.READOUT and test-mode traffic, and any routed netlist. At
  the top the partitions' gates other than the line buffers are judged only while idle; the
  partition's bench covers the rest. The bench runs in the project's simulator only.
