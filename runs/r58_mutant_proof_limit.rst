Two-bank top's mutant 14: sign-off's proof limit, and a stand-in proof
=====================================================================

Run r58 repeats the two-bank levels' function checks and whole sign-off on a new machine, 15 cores
of an Intel Xeon at 2.00 GHz. The RTL, the benches and both two-bank layouts are those of run
r57: ``rhc_stripe_b2``'s DEF is ``9366c0f4`` and ``rhc_top_b2``'s ``bc91ae17``, both rebuilt here
from the committed scripts byte for byte.

What failed
-----------

In a clean clone ``make ci`` failed at one step, "bench, coverage and mutants of the two-bank
levels": ``rhc_top_b2``'s mutants caught 25 of 30 over all modules (83.3%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%). The same check here gave the same figures::

   FAIL  mutants      1 of 2 items passed, 944 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 7 (all): rtl/rhc_stripe.sv:53: u_stripe1.edge_lo_in_valid_q inverted
           note: survivor 8 (all): rtl/rhc_stripe_link.sv:146: u_link.upward_valid is never reset
           note: survivor 14 (all): rtl/rhc_stencil_lane.sv:40: bit 0 of '23'(laplacian_q) * ...
           note: survivor 15 (all): rtl/rhc_sram_256x64.sv:18: ... stuck at 1 at pin A_REN ...
           note: survivor 31 (all): rtl/rhc_bank.sv:52: '~sweep_enable' stuck at 1, ...

Run r57 caught 26 of 30 with the same draw, because sign-off proved there that mutant 14 changes
no output and drew another mutant in its place, which the bench catches. Here that proof was cut
off and 14 counted as a survivor.

- The proofs' command lines (``mutants/proofs/*.log.cmd``) run each mutant's proof under
  ``prlimit --cpu=20`` and each proof of what a survivor reaches under ``--cpu=16``.
- ``patience = 2`` stood in the two-bank top's configuration for this proof. A run of the
  mutant check from an uncommitted copy of that configuration at ``patience = 8`` wrote the same
  limits and ended with the same 25 of 30 (583 s). Sign-off's help says that patience multiplies
  every tool's time-out, and that a proof still undecided after about a minute counts as a
  survivor.
- Mutant 14's proof, run by hand from its command line without the CPU limit on a copy of its
  input taken during a run, ended "Networks are equivalent" after 43.5 s of CPU time.

So on this machine sign-off cannot decide mutant 14, whatever the configuration says, and the
all-class item fails by one mutant.

Changes
-------

- ``signoff/pending`` lists ``rhc_top_b2:mutants:all`` as a 'tool:' row with the figure, 25 of
  30 (83.3% against 85%), and its cause.
- ``make lane-mutant-proof`` stands in for sign-off's proof. ``scripts/lane_mutant`` writes the
  stencil lane's RTL with bit 0 of its low partial product inverted, as mutant 14 does, and fails
  unless that statement stands exactly once. Synthesis builds the mutated lane, and the
  equivalence checker proves the netlist against references of the mutated copy and of the
  lane's RTL, both written without optimisation. Both proofs must pass, and ``result`` is the
  lane's only output.
- ``make ci`` runs the proof after the two-bank function checks, and ``make signoff`` after the
  two-bank top's sign-off.
- ``patience = 2`` and its comment are removed from ``signoff/rhc_top_b2.toml``, since they gave
  the proof no more time. The bench passed 16 of 16 runs without it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make lane-mutant-proof``
     - both proofs pass: the netlist equals the mutated copy and the lane's RTL; 9 s
   * - ``make lane-mutant-proof LANE_MUTANT_BIT=8`` (the negative case)
     - the netlist equals the mutated copy, and the proof against the lane's RTL finds them
       unequal; the target fails
   * - ``signoff run signoff/rhc_top_b2.toml --only lock,design,bench,coverage,mutants`` with
       the row
     - lock, design, bench (16 of 16) and coverage (lines 99.57%, branches 99.50%) pass; mutants
       OPEN at 25 of 30 and 17 of 20; SIGNOFF PARTIAL, exit 0
   * - ``make ci`` in a clean clone at commit 124ec92
     - 23 passed, 0 failed, in 39.7 minutes beside the two-bank sign-off runs below
   * - ``signoff run signoff/rhc_stripe_b2.toml``
     - SIGNOFF PASS, 30 passed (record included); mutants 29 of 30 and 16 of 20
   * - ``signoff run signoff/rhc_top_b2.toml --record``
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30 and 17 of 20, on the row); setup +0.876 ns,
       hold +0.041 ns, 93.015 mW, the same figures as run r57 (``runs/signoff.csv`` unchanged);
       44.6 minutes

What failed or went unchecked
-----------------------------

- ``rhc_top_b2`` is not signed off on this machine: its sign-off ends OPEN on the 'tool:' row.
- On a machine that decides mutant 14 within sign-off's limit, as run r57's did, the all-class
  item passes, the row then covers nothing and sign-off fails the check until the row is
  removed.
- The stand-in proves mutant 14 alone. Sign-off's replacement for it, which run r57's bench
  caught, is not drawn while 14 stays undecided, so this run has no figure for it.
- Survivors 7, 8, 15 and 31 stay as the verification note gives them: each changes no port
  under the interface's protocol, and sign-off's proofs of what they reach were cut off at
  16 s too. No test was added for them.
- The release run of all five levels from a clean clone was not made.
