Tests for release 1.2's surviving mutants
=========================================

Run r21 answers the 13 mutants that survived release 1.2's sign-off (run r19), 7 at the top and 6
at the partition, with tests where a port or a stated rule can show them, and with the reason and
its evidence where none can. The RTL, the constraints and the mutant draw are release 1.2's, so
every mutant keeps r19's number. Only the benches, their design descriptions and the project's own
checks changed. The verdict of each survivor is in the verification notes, section Mutants.

Sign-off runs
-------------

Each level ran with ``--only lock,design,bench,coverage,mutants -j 6`` before the bench changes
(at commits 2ada380 to a9c8b0d, whose sign-off benches and design descriptions are r19's) and after
them (at commit 4a0ad92). A release run of those checks alone is refused:

::

   $ signoff run signoff/rhc_stripe.toml --only lock,design,bench,coverage,mutants --release ...
   SIGNOFF ERROR: a release runs every check: drop --only

The partition's figures by ``rhc_tb`` alone therefore come from a copy of
``signoff/rhc_stripe.toml`` without its ``[[extra_bench]]`` table and with ``name =
"rhc_stripe"``, written to ``build/signoff_cfg/rhc_stripe_bench_alone.toml`` for these runs and not
committed. Its ``before`` run gives exactly r19's release figures.

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 20 20

   * - Run folder (build/signoff/)
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - mut_top_before
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - 99.49% (784 of 788)
     - 99.03% (307 of 310)
   * - mut_top
     - 27 of 30, 90%
     - 17 of 20, 85%
     - 99.49% (784 of 788)
     - 99.03% (307 of 310)
   * - mut_stripe_before
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - 100% (337)
     - 100% (112)
   * - mut_stripe
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - 100% (337)
     - 100% (112)
   * - mut_stripe_alone_before
     - 28 of 30, 93.3%
     - 16 of 20, 80%
     - 98.81% (333 of 337)
     - 98.21% (110 of 112)
   * - mut_stripe_alone
     - 28 of 30, 93.3%
     - 16 of 20, 80%
     - 98.81% (333 of 337)
     - 98.21% (110 of 112)

Every bench run passed in all six, and the bench figures stayed at rate 835, step 1,056, latency
15 and two-word rate 500. The top now has nine runs (4.9 s of simulation together, against 3.2 s)
and the partition eight.

Mutant 27, caught
-----------------

step_start_q of partition 3 without reset survived because a core reset lasts at least two core
edges, and the register takes the link's reset 0 at the first while the stencil is still in reset.
The one reset that meets no edge is the one across the entry into test mode, since test mode holds
the reset synchronizers released. The new run ``+test=held_resets`` enters test mode that way at
each of eight cycles around a step start, clears in test mode, and leaves test mode without a reset
while a step started in test mode would still run. That step then writes partition 3 in function
mode, and a checkerboard placed there before reads back changed once the step would have ended:

::

   BENCH FAIL at 290389.1 ns, core cycle 31286: shot 6799 (last 0 y 79.16 x 100.16 dose 0x0000
     attr 0x001b88): expected 0x4f86480000001b88 (dose field 0x0000), got 0x4f864807ff801b88 ...

The same run also places core resets in function mode on shots in each stripe and at each cycle
around a step start. ``make reset-reach`` shows with a probe bound into the top, outside sign-off,
that these resets meet every register that a reset mutant leaves without reset while it holds 1.
On the ``resets`` run alone the check failed (step_start_q, newer_valid and three cmd_valid_q never
met), and with ``held_resets`` it passes. The other reset mutants (7, 103, 111) still survive, for
the reasons in the verification notes. ``held_resets`` also drives other values on the register bus
while no request is open, which mutant 105 survives as well, because the port copies reg_wdata only
when it accepts a request.

Power-only mutants
------------------

Mutants 19, 21, 28 and 104 change only power or a macro's pins. The partition activity bench
(``tb/rhc_stripe_activity_tb.sv``, ``make activity-check``) checks the specification's rules for
them: no gated clock and no macro enable while idle, A_REN the inverse of A_WEN, and the accesses
and line buffer loads of a clear and a step. It passes on the RTL and on both netlists:

::

   $ make activity-check-rtl
   ACTIVITY: 27 gates, 4 macros, 860 idle cycles watched, 80 shots, 80 partials, 3 steps and clears
   ACTIVITY PASS
   $ make activity-check-netlist          # build/rhc_stripe/synth/rhc_stripe.v from make synth
   ACTIVITY: 27 gates, 4 macros, 860 idle cycles watched, 80 shots, 80 partials, 3 steps and clears
   ACTIVITY PASS
   $ scripts/activity_check --netlist <release 1.2's routed rhc_stripe.v> --simulator tools/simulate \
       --work build/activity/routed_rel12
   ACTIVITY PASS                          # the same counts

Each mutant, written by hand into a copy of the RTL, fails it:

::

   $ scripts/activity_check --replace rtl/rhc_stencil.sv=build/activity/mutant_copies/rhc_stencil_28.sv \
       --simulator tools/simulate --work build/activity/rtl_28
   ACTIVITY FAIL at 265.503 ns: rhc_stripe_activity_tb.dut.u_stencil.u_control_gate.u_cell.u_gate_pulse_watch
     pulsed while the partition was idle
   ACTIVITY FAIL 860 failures
   (19) step: ...g_bank[0].u_bank.u_sram.u_macro.u_macro_access_watch read 260 and wrote 256 words, expected 256 of each
   (21) step: ...u_stencil.g_line[0].u_gate.u_cell.u_gate_pulse_watch pulsed 130 times, expected 128
   (104) ...g_bank[0].u_bank.u_sram.u_macro.u_macro_access_watch: A_REN 1 with A_WEN 1

Sign-off still counts these four as survivors, since its bench may not look inside the partition.

Gate-level runs
---------------

This worktree has no layouts of its own. With ``build/rhc_stripe/final`` and
``build/rhc_top/final`` linked to release 1.2's routed results for the purpose, and the synthesized
netlists of ``make synth``, sign-off's gatesim ran every bench run, ``held_resets`` included, on
both netlists of each level from three random starts and from all ones:

::

   $ signoff run signoff/rhc_stripe.toml --only gatesim --out build/signoff/gatesim_stripe -j 6
   PASS  gatesim      16 of 16 items passed, 253 s
   $ signoff run signoff/rhc_top.toml --only gatesim --out build/signoff/gatesim_top -j 6
   PASS  gatesim      18 of 18 items passed, 322 s

``held_resets`` also passed in the simulator on release 1.2's routed netlists of both levels
(6,998 shots, 33,193 core cycles), and on the synthesized ones. The links were removed afterwards.

Open and unchecked
------------------

- The release bars were not run on the new bench, and the whole sign-off of either level was not
  run, so the bench's effect on power (the workload run is unchanged) and every layout check stand
  as in run r19.
- The activity bench watches the partition alone. The top's gates (shot buffer, dispatcher, link,
  dose scaling, output queue) are not checked against their enable groups.
- Idle means the whole partition idle. A gate that pulses while its own group is idle but another
  group works (for example the shot unit's stages during a step) is not caught.
- The mutant copies were run at RTL only.
- Twelve mutants still survive ``rhc_tb`` in sign-off's count: 7, 17, 19, 94, 105 and 111 at the
  top, and 21, 28, 98, 102, 103 and 104 at the partition, where 98 and 103 fall to
  ``rhc_stripe_tb`` outside a release. The activity bench catches 19, 21, 28 and 104, and the
  verification notes give the reason for each of the others.
