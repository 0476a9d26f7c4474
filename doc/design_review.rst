Design review
=============

The plan was reviewed before any design work, by working concrete cases through it and recomputing
its budgets. Findings DR-1 to DR-8 come from that review (Design review of the architecture plan).
The changes that followed were reviewed the same way, and that second round found cases SR-1 to
SR-5. The forwarded clocks that fixed SR-3 changed the clocking and the ports, and a third review
of the changed sections found cases CR-1 to CR-8. Release 1.2 changed the top's pipeline (the shot
word store), the memories' enables and the clocking (clock gates by enable group), and a review of
the changed sections found cases PR-1 to PR-8. The work that prepared the 162.5 MHz speed grade on
release 1.2 found cases SG-1 to SG-10 in its runs (r20 to r23). Release 1.3, the 162.5 MHz grade,
changes the clock structure (a root delay behind the forwarded clocks' taps, each SRAM clocked from
its capture gate's net), and a review of the grade's plan, by a reviewer with no part in it who was
given the requirements and the plan, found cases GR-1 to GR-10. Release 1.4's plan of spare cells
and its metal-only ECO was reviewed the same way, with cases worked at the far end of the shot
input arm, on a flop that needs scan and reset and on a clock-gated register group, and found
cases SP-1 to SP-10. The specification and the interface specification carry every fix. The plan of
the derivative top ``rhc_top_nw``, the same RTL and partition laid out with the notch at the
north-west, was reviewed the same way before any of its layout, with cases worked on the links, the
forwarded clock lines, the shot input arm and the supply of release 1.4's routed top (runs r36 and
r38), and found cases NW-1 to NW-12, whose fixes the plan and the scripts took before the layouts of
run r43. Release 1.6's plan of area recovery was reviewed by two reviewers with no part in it, who
worked the stencil's bank schedule slot by slot, the word store's pointers in every queue state and
the budget of both levels, and found cases AR16-1 to AR16-10. The stencil schedule that AR16-7
proposed was then reviewed by a third, who found AR16-11 to AR16-14, before any of its RTL.
Release 1.7's grade with two 512x64 banks came with findings B2-1 to B2-7 on its plan. Its
specification section (bank map, read window, stencil slot schedule, read budget, rates and
floorplans) was then reviewed by a reviewer with no part in it, who modelled one bank's deposit
slots over every mix of shots and stepped the stencil schedule cycle by cycle, and found B2R-1 to
B2R-3, before any of its RTL landed. Cases TR-1 to TR-7 are faults of the top's RTL, constraints,
CI and interface specification that were shown against the requirements after release 1.6, each
with its failing case.

Bench runs are named by their plusargs (``+test=NAME``). The vector cases in ``tests/cases`` are
written by ``model/make_cases.py`` and checked against the model. Unit tests are in
``model/test_rhc_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 27 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Words read 0 to 7 in each row. Stripe 0 captures old cell (9, 31) at cycle 80, while stripe
       1 needs it at 81 to update (9, 32). With a six-cycle relay it arrives at 87, so the step
       either stalls to about 1,600 to 1,800 cycles or uses stale cells at every stripe boundary.
     - serious
     - Rows are read in word order 0, 7, 1 to 6 and edge cells leave from the capture flops, which
       gives at least 7 cycles from capture to use against a relay of 6.
     - ``+test=boundary`` (case edge_step), the partition's edge-arrival assertion
   * - DR-2
     - A shot at x = 128, y = 64 needed words 0 and 1 of two banks and returned its partial a cycle
       late, together with the next shot's partial from stripe 1. The top summed both wrongly.
     - serious
     - Every shot has a fixed read window, partials at cycle 7, output at 15 against 16. The new
       bank mapping (SR-2) then made every read one cycle.
     - ``+test=boundary`` (case back_to_back), FIGURE max_latency in ``+test=workload``
   * - DR-3
     - ``(row >> 2) x 8 + column >> 2`` parses as one shift of the sum, so cells (4, 0) and (0, 8)
       share a word. The factor formula without parentheses gives F = 16 for a flat table, and the
       stencil divides a uniform grid by 256.
     - serious
     - Every shift is written in its own parentheses, the bank uses the stripe-local column.
     - test_flat_table_leaves_dose_unchanged, test_zero_diffusion_leaves_grid_unchanged,
       test_cell_map_is_one_to_one, test_example_falling_table_rounds_down
   * - DR-4
     - shot_out_data's register, clocked up to 5.1 ns after the PLL, switches near 5.45 ns while
       the pin needs its data by 4.15 ns if the budget is read against the PLL output. No port
       carries the core clock for the neighbours.
     - serious
     - Port delays count from one reference pin near the mean core_clk arrival, and the port
       registers stay within 300 ps of the mean. core_clk_out and core_clk_out_in leave ahead of
       that pin by a stated lead at each corner, which the neighbours' trees match.
     - sign-off checks sdc and clocks, the flat-timing script's report of port-register arrival,
       the forwarded-clock check (run r11)
   * - DR-5
     - PLL_CTRL.RESET = 1, then a DIFFUSION write. LOCK holds the core in reset, the core request
       waits, and the port can't take the write that would release the PLL.
     - serious
     - PLL_CTRL.RESET gives a pulse of 16 reference cycles and the PLL relocks by itself.
     - ``+test=resets`` (PLL reset followed at once by a core-register write)
   * - DR-6
     - Shots placed at random over the grid stall on a quarter of issues and give about 0.61 shots
       a cycle. Runs of two-word shots on the same rows went at one per three cycles.
     - serious for the bench
     - The specification states the measured workload. The three-cycle case was removed by SR-2.
       Random placement stays a listed limit, about 0.66 with the new mapping.
     - FIGURE shot_rate_milli in ``+test=workload``, test_shot_words_in_distinct_banks
   * - DR-7
     - With STENCIL_CELLS = 2 and the target scaled by 4 / STENCIL_CELLS, the target was 1.5 shots a
       cycle, above the dispatcher's one.
     - minor
     - Target 4,096 / ((4,096 / 0.75) - 1,100 + (4,400 / STENCIL_CELLS)).
     - the locked goal shot_rate_margin_milli with FIGURE stencil_cells
   * - DR-8
     - Extra link stages for the nearer stripes gave a shot at x = 1,024 its stripe 0 partial at
       cycle 8 and its stripe 1 partial at 10.
     - minor
     - Every link has the same number of stages, placed by distance.
     - ``+test=boundary`` (case stripe_boundary)
   * - SR-1
     - With one pending entry per bank, a deposit arrived while the previous deposit into that bank
       still waited for a cycle without a read, and replaced it. The heat of a shot was lost.
     - serious
     - With the mapping of SR-2 a bank is free in the cycle after each read, so a deposit is written
       before the next one arrives. One pending entry, forwarding from the bank's last two deposits,
       and an assertion that fires when a deposit arrives before the previous one was written. A
       second pending entry, added first, was never pending and was removed.
     - ``+test=vectors`` (case pending_deposit: the three-shot sequence of the finding, deposits
       read back), ``+test=boundary`` (case back_to_back), test_shot_reads_before_own_deposit
   * - SR-2
     - A shot with c0 mod 4 = 3 read two words from each of two banks and needed a third cycle for
       its deposit, so a run of them on the same rows went at one shot per three cycles.
     - serious for the rate
     - New bank mapping ``((row + (2 * (word & 1))) & 3)``, which puts the four words of any shot in
       four banks. Every shot reads in one cycle and holds its partition for two.
     - test_shot_words_in_distinct_banks, test_stencil_write_bank_differs_from_read_bank,
       ``+test=boundary`` (case back_to_back)
   * - SR-3
     - core_clk_out is tapped at the port registers' mean arrival. The neighbour's flops see it
       later, by the neighbour's own insertion delay, which no budget accounts for.
     - serious for integration
     - core_clk_out and a new core_clk_out_in on the west edge are tapped at the scan mux and
       leave ahead of the budgets' reference pin by a lead that the interface states at
       each corner. The neighbour builds its tree to that lead.
     - the forwarded-clock check, slow, typical and fast, extracted (run r11)
   * - SR-4
     - CTRL.CLEAR written while shots and a step are in flight. The order was not stated, and a
       clear running beside deposits or a step could leave cells non-zero.
     - serious
     - The clear stops issue, waits for issued deposits and any running or owed step, clears, and
       only then acknowledges. Shots still in the buffer see the cleared grid.
     - ``+test=regs`` (clear during traffic, clear in test mode), ``+test=resets`` (reference
       reset during a clear), test_clear_register
   * - SR-5
     - ref_rst_n asserted while a core-register write crossed to the core. The held address and
       data were reset mid-transfer, and a new request could start while the old acknowledge was
       still high.
     - serious
     - The holding flops have no reset, so the write happens completely or not at all. After the
       reset the port takes no core request until the acknowledge has returned low.
     - ``+test=resets`` (ref_rst_n in mid-write, access in the first cycle after each reset)
   * - CR-1
     - The port buffer is sized on estimated wires, which misread the lead by 0.2 to 0.4 ns, and
       the 5% variation of the repeater line against our tree (up to 0.06 ns) was counted by
       neither side. A 0.10 ns tolerance was spent several times over.
     - serious
     - The table's leads are the extracted figures. The layout holds them within 0.03 ns, and the
       neighbour counts 0.10 ns with the line's variation.
     - the forwarded-clock check at 0.03 ns, slow, typical and fast (run r11)
   * - CR-2
     - No minimum delay was stated at the stream ports. Our register may clock 0.30 ns early and
       the neighbour's flop 0.10 ns late, so the neighbour's hold needs about 0.45 ns of path.
     - serious
     - The interface states a minimum delay of 0 in both directions at the neighbour's pins, which
       sign-off holds on our side, and that the neighbour closes its hold with the uncertainty.
     - sign-off output_hold and hold in func and shift at the fast corner
   * - CR-3
     - test_mode rising 0.05 ns after a PLL edge cuts the core clock's high phase to 0.05 ns, so a
       live change of mode could corrupt the grid, which the interface said was kept.
     - serious
     - test_mode changes only while core_rst_n and scan_clk are low. The grid is cleared after
       that reset and is not kept across test mode.
     - interface section Top ports; the bench changes test_mode with ideal clocks only
   * - CR-4
     - In shift mode shot_out_valid and shot_in_ready carry shift data, and a neighbour not in
       test mode would take it as shots.
     - minor
     - The interface states it, and that the neighbours are in test mode or held in reset.
     - interface section Forwarded clocks
   * - CR-5
     - A PLL_CTRL.RESET write stops both forwarded clocks for 640 ns, and a core reset drops valid
       and ready asynchronously, inside a neighbour's capture window about 3% of the time.
     - minor
     - The interface states both, and that the neighbours are reset with our core.
     - interface section Forwarded clocks
   * - CR-6
     - A neighbour tree that scales from slow to fast unlike ours can miss the fast lead by more
       than the tolerance.
     - minor
     - The interface states the scaling that stays within the tolerance.
     - interface section Forwarded clocks
   * - CR-7
     - The register and scan budgets count from a mean arrival one tree after their clock pins,
       so a tester saw up to 3.3 ns less than its stated share.
     - minor
     - The specification states those arrivals at the slow and fast corners.
     - the flat-timing script's port-register arrivals (run r11)
   * - CR-8
     - The top's bounding box and L-shaped outline areas were 40 um2 short.
     - minor
     - Corrected.
     - specification section Top

Release 1.2
-----------

The review of release 1.2 read only the requirements and the two specifications, which then
described the RTL of the power changes in less detail than the RTL has. Two of its serious cases
were true of that text but not of the RTL, and the text is now exact. To show that the bench
would catch each of them, the RTL was changed to do what the text allowed, on a scratch copy, and
the bench run on it (sign-off's bench check, ``--only design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 27 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - The link and top partial registers hold their last value while gated, and the text said
       that the top adds the partials without their valids. A shot in stripe 1 then picks up the
       last partial of stripe 0 and gives a wrong T.
     - serious
     - None needed in the RTL: the top's sum masks each partial with its valid. The specification
       now says so.
     - The bench on a copy without the mask fails readout, boundary, vectors and diffusion_limit
       (first: shot 111 of the readout run, dose field 0x27e1 against 0x51bf).
   * - PR-2
     - The deposit history loads only with a deposit, so if its valid flags did too, a step or a
       clear would leave old deposits to forward: after a step with K = 16 a shot reads 4096 in
       place of 3072.
     - serious
     - None needed in the RTL: the history's valid flags stay on the free clock and a step, clear
       or reset empties them. The specification states the rule for every gated flag.
     - The bench on a copy whose flags keep their entries fails random, regs, readout and vectors
       (first: shot 775 of the random run).
   * - PR-3
     - The text said that an entry must not be written before its shot has left. With
       shot_out_ready low from reset, shot 19 takes shot 0's entry while shot 0 waits in the port
       register.
     - minor
     - The rule and its assertion count from the port register taking the shot, which has already
       happened in that case. The text is corrected.
     - Assertion in rhc_dose_scale; every bench run with output stalls (random, regs, resets)
   * - PR-4
     - A word that is not read leaves its capture register with old or unknown contents, which
       would reach the sum at weight zero and make it unknown in simulation.
     - minor
     - None needed: a word that is not read is not selected either. Stated in the specification.
     - +test=workload and +test=random, where about one shot in 32 has fx = 0 and one in 32
       fy = 0, and sign-off's gate-level runs from random starts
   * - PR-5
     - The dose field's read was given as cycle 12 in one place and 13 in another.
     - minor
     - Read in cycle 12 into the stage-13 register, stated once.
     - specification section Shot pipeline
   * - PR-6
     - The text did not say where the deposit's own address comes from once the access stage
       holds the next shot.
     - minor
     - It travels with the shot from the access stage on. Stated.
     - +test=vectors, case pending_deposit (shots two cycles apart into one word)
   * - PR-7
     - The edge outputs were said to read zero while not valid, although their registers are gated
       by the step.
     - minor
     - They reset to zero and load zero whenever no edge cell leaves, also in the step's last
       cycles, so they do read zero. The sentence now names the link stages as the ones that hold.
     - the partition bench, which checks every edge output against zero while not valid
   * - PR-8
     - The release text said the RTL equals release 1.1's copy, which it did only before the power
       changes, and gave no reason that the RTL freeze accepts.
     - minor
     - Reworded. The reason is a sign-off report: release 1.1's figures fail the new power goals.
     - specification section Release 1.2
   * - SG-1
     - The benches held core_clk_out and core_clk_out_in to 2/11 of the reference period, and
       rhc_top tied the dividers to 11 and 2. On the 13 / 2 grade the release 1.2 bench fails all
       eight runs on that check alone. Three core reset times were nanoseconds where fractions of
       a core cycle were meant, and the watchdog was 1 ms.
     - serious
     - FB_DIV and OUT_DIV are parameters of the top, from ``rtl/rhc_pll_ratio.svh`` (11 and 2
       unless a description defines them), and both benches read the same header. Reset times
       follow the core period, the watchdog counts reference cycles.
     - run r20: every run passes at 13 / 2 and 6.154 ns with the same figures in cycles, and fails
       on a copy whose ties stay 11 and 2
   * - SG-2
     - A speed grade's description written by hand drifts from the release's. After the benches'
       new run was added, the 162.5 MHz descriptions lacked it.
     - minor
     - ``scripts/grade_descriptions.py`` writes them from the release's.
     - CI step "grade descriptions unchanged" (seen failing in run r20 on a description changed
       alone)
   * - SG-3
     - A core reset across the entry into test mode meets no core edge, so a register without
       reset keeps its value into test mode. With step_start_q unreset (mutant 27) a stray step
       then overwrites stripe 3. The resets run never met such a register holding 1, and release
       1.0's verdict on the same mutant assumed that a core reset ends test mode.
     - moderate
     - None in the design, which resets step_start_q. The bench gains ``+test=held_resets``.
     - ``+test=held_resets`` and ``make reset-reach`` (run r21)
   * - SG-4
     - Mutants that change only power or a macro's idle pins (19, 21, 28, 104) show at no port,
       and sign-off's bench may not reach inside the design.
     - minor
     - A partition bench of the project's own checks every clock gate and macro against the
       specification's power rules, on the RTL and the netlists.
     - ``make activity-check``, which fails on each of the four mutants written into a copy (run
       r21); sign-off still counts them as survivors
   * - SG-5
     - The kit's extra DRC rules on release 1.2's top find two ``Slt.c.TM2`` markers: the PLL's
       VDDA and VSSA pins are TopMetal2 rectangles 40 um wide, and the kit asks for slits above
       30 um.
     - moderate
     - Release 1.3: pins 20 um wide in the PLL's views, and the same width asked of the PLL's team
       (see GR-10).
     - runs r23 and r31, and the extra rules on the release's top in run r32
   * - SG-6
     - At 6.154 ns the SRAM read's budget is -0.216 ns (clock-to-output over 5.45 ns at the slow
       corner), and the top's read misses by 0.342 ns with ideal clocks. It meets only because the
       tree clocks the macros 0.47 to 0.63 ns early, which no setting holds.
     - serious
     - Release 1.3: each macro clocked from its capture gate's net, a lead of 0.20 to 0.80 ns
       (slow) held by ``scripts/sram_leads``, and the shot buffer's capture flops at their pins.
     - SRAM leads check, runs r27 to r29 and r32
   * - SG-7
     - The forwarded clocks' leads follow the partition's insertion. With the trial partition's
       views (0.31 ns less insertion) core_clk_out leads by 1.185 ns slow and 0.485 ns fast,
       against 1.37 and 0.58 +- 0.03 ns.
     - serious
     - Release 1.3: a root delay of 0 to 4 stages behind the taps, sized with the lines, and a
       trim of the lines on sign-off's extraction of the routed top. core_clk_out's fast lead
       stays 0.006 ns outside (open, in ``signoff/pending``).
     - forwarded clocks check, runs r28, r29 and r32
   * - SG-8
     - The word store's read into the output register has +0.094 ns at 6.154 ns with the trial
       partition's views.
     - moderate
     - Release 1.3: the selects buffered by the flow's repair; the one-hot pointer stays the
       fallback.
     - sign-off's setup, runs r26, r29 and r32
   * - SG-9
     - scan_en's budget in the layout constraints, 40% of the core period, misses at the top at
       6.154 ns (-0.416 ns after the tree).
     - minor
     - Release 1.3: no exception; the layout times scan_en in one core period with 10% outside,
       as its use at the 40 ns scan clock allows (see GR-9 for the tester's side).
     - runs r26 (+0.130 ns at the top) and r29
   * - SG-10
     - Synthesis reads no defines, so a grade's description sets the dividers in the benches and
       sign-off's simulations, while ``make synth`` still ties 11 and 2.
     - minor
     - Release 1.3: synthesis takes the description's defines, and the header holds 13 and 2.
     - the netlist's divider ties, run r26
   * - GR-1
     - The root delay as first planned was a fixed chain of two buffers whose four sizes spanned
       0.08 ns (slow), while run r22's two partition views moved the top's register mean by
       0.17 ns. With a partition like release 1.2's, core_clk_out would sit at 1.597 ns slow and
       0.675 ns fast against 1.34 to 1.40 and 0.55 to 0.61, out of the lines' reach.
     - major
     - The chain takes 0 to 4 stages of three sizes (about 0 to 0.5 ns), chosen with the lines;
       with no stage the mux drives the tree as before. A partition slower than release 1.2's is
       still beyond it and is listed in the plan.
     - forwarded clocks check, runs r28 and r29
   * - GR-2
     - The lead targets rest on one difference between placement parasitics and extraction, which
       moved by 0.036 ns (slow) and 0.039 ns (fast) between r22's builds, more than the 0.03 ns
       tolerance; the typical corner is not in the sizing.
     - moderate
     - The targets are measured on the grade's own routed top and set again whenever the partition
       changes (runs r26, r28); the check holds every corner, typical included, on sign-off's
       extraction. A sizing on the routed database was not built.
     - forwarded clocks check, runs r28 and r29
   * - GR-3
     - The paths into the SRAMs pay the whole lead where their launching flops sit behind gates of
       their own, and nothing capped the lead: at the plan's 0.6 ns the top's A_MEN class of r22
       (+0.298 after 0.63 ns paid) fails once the lead passes about 0.73 ns.
     - moderate
     - The lead is bounded at 0.80 ns slow and 0.40 ns fast, and ``scripts/sram_leads`` fails
       outside the bounds and reports the setup and hold of the paths into each macro.
     - SRAM leads check, runs r27 to r29
   * - GR-4
     - The word store into the output register (SG-8) kept +0.094 ns in r22's build B, about
       +0.02 ns on sign-off's extraction, and the plan carried no fix.
     - moderate
     - Buffered selects by the flow's repair, with the one-hot pointer kept as the fallback; the
       figures decide (see the specification, section Ports, and run r29).
     - sign-off's setup, runs r26 and r29
   * - GR-5
     - The integration notes still gave 137.5 MHz, 7.273 ns, the multiplier 11 and a 7.0 ns reset
       bound, and the plan's opening 137.5 MHz; a chip team would time the shot ports 1.119 ns
       optimistic.
     - moderate
     - Both documents give the grade's figures.
     - reading of the documents
   * - GR-6
     - 64 scan flops of 16.80 um do not fit in one row under a 784.48 um macro whose A_DOUT pins
       are 11.24 um apart, so at least 18 flops would leave their pins.
     - minor
     - Even bits in the first row beside the pin edge, odd bits in the next.
     - SRAM leads check (read setup), runs r27 and r28
   * - GR-7
     - The plan said one gate or none sits between a shot port and its register; in r22
       shot_in_valid crossed 5 cells and shot_out_ready 12.
     - minor
     - The plan states the real depths and margins and the change to make if they fail.
     - sign-off's port budgets, run r29
   * - GR-8
     - The interface's 0.06 ns of line variation is 5% of a pin arrival of 1.2 ns; a slower west
       line for a longer chain would raise it to about 0.073 ns, beyond the 0.10 ns that a
       neighbour is told to count with the tolerance.
     - minor
     - The interface derives the figure from the largest pin arrival of the release (run r29).
     - forwarded clocks check prints the pin arrivals, run r29
   * - GR-9
     - Sign-off holds scan_en constant and nothing stated when the tester may change it against
       scan_clk; a change 0.5 ns after the edge would reach a flop with a 0.3 ns path before its
       clock.
     - minor
     - The integration notes state it: scan_en changes only while scan_clk is low, at least 12 ns
       before the next rising edge.
     - flat timing's scan_en pass on run r32's layouts: +10.47 ns setup and +17.02 ns hold in the
       window; a change 0.5 ns after the edge fails hold by 2.48 ns
   * - GR-10
     - SG-5 was not yet in the grade: the PLL's LEF still drew VDDA and VSSA 40 um wide.
     - moderate
     - Pins 20 um wide in the PLL's views, a stop in the floorplan on a wider plain pin, and the
       same asked of the PLL's team.
     - kit's extra DRC rules on the grade's GDS, run r31
   * - SP-1
     - The first plan set STATUS[4] from a dose field of 0xFFFF at the output transfer. At the
       reset table (F = 0x8000) a shot of dose 0xFFFF gives 0x7FFF8000, unclamped, yet leaves as
       0xFFFF, so every full-dose shot would have set the flag. READOUT was also taken at the
       transfer, not where it picks the result.
     - serious
     - The flag is set from the clamp itself (``dose_shifted[16]``) at cycle 14 with READOUT of
       that cycle, which reads 1 no later than the transfer. The interface states that it may read
       1 while shot_out_ready holds the shot back.
     - ``+test=dose_clamped`` phase 1 on the patched sources (fails on the base RTL), ECO sign-off
       equiv (run r37)
   * - SP-2
     - A lattice of 200 um over the built layout needs 28 to 34 groups at the top (2.8 to 3.4% of
       its cells) and 20 to 25 in the partition, which with groups of 243 um2 puts the partition
       over 53% (52.31% before spares).
     - serious
     - Groups of 16 cells (195 um2), placed by a greedy cover of the logic instead of a lattice.
       The reach check prints groups and share, and the utilization check holds 52% +- 1.
     - reach check and utilization check on the base's final DEFs (run r36: 1.7% and 52.3% in the
       partition, 2.3% at the top, above the aim)
   * - SP-3
     - Spare flops added after the stitch with scan pins tied fail the placement gate's check that
       every flop is on a chain, and an ECO that stitches one in needs a new stitch report and may
       put a scan_clk flop on the ref_clk chain.
     - serious
     - Spare flops go in ahead of the stitch, reset held high, and are stitched with the rest. The
       ECO changes only D and the reset.
     - placement gate in CI, scan shift simulation of the ECO's top (runs r35, r37)
   * - SP-4
     - The reach derivation left out the slew that the wire adds: 0.5 ns is reached at about 150 um
       for a NAND2, not 210.
     - moderate
     - A budget of 10% of the period (0.62 ns) and a reach of 180 um, from the Liberty tables with
       slew.
     - reach check on the base's final DEFs (run r36)
   * - SP-5
     - The register end of the change (read data, READOUT, the address decode) lies about 780 um
       south of the output port register, so an output-side flag would have needed several spare
       buffers, and the plan set no goal on rerouted nets.
     - moderate
     - With SP-1's fix the change reads the dose stage and the register block only, and its
       goal on rerouted nets is derived from the mapping.
     - ECO sign-off goals (at most 32 nets, 23 routed again), run r37
   * - SP-6
     - A STATUS read whose core access falls in the transfer cycle would have captured 0.
     - moderate
     - With SP-1's fix the flag is set at the end of cycle 14, before any transfer cycle of the
       shot.
     - ``+test=dose_clamped`` phases 6 and 7 (held shots, set against clear)
   * - SP-7
     - Of the base's 1,490 tie nets 219 reach Metal4 or above, so freeing a spare's input could
       change an upper layer; fixed wires stall the router.
     - moderate
     - Only spares whose tie nets stay on Metal1 to Metal3 are taken; untouched nets are held as
       special, dont_touch nets, not fixed wires; the frozen layers are checked by sign-off.
     - ECO sign-off, frozen table (run r37); the ECO changes Metal1 to Metal5, not Metal1 to Metal3,
       since the nets that it reads run there
   * - SP-8
     - A new flop in a clock-gated group has no recipe, and a per-entry fix of the word store or
       the output queue needs 19 flops.
     - moderate
     - A gated bit is a free-tree spare flop held by the group's MUX2 on the gate's enable, one to
       a group; a per-entry fix is beyond metal. Both stated in the specification.
     - none; no such change is made in this release
   * - SP-9
     - At the far west end of the shot input arm a group is in reach, but the paths there have too
       little slack for any spare gate.
     - minor
     - Stated in the specification; the arm keeps its groups for the reach rule.
     - none
   * - SP-10
     - The spare flops' clock power is about 3.9 uW each, not 0.7.
     - minor
     - Corrected in the specification.
     - sign-off power of the base against release 1.3
   * - NW-1
     - The plan gives the notch's corner as the only setting that differs, but the level's name
       selects the rest. ``flow/common.mk`` sets the design name to the level, so a level
       ``rhc_top_nw`` links a module that the RTL lacks, reads a ``constraints/rhc_top_nw`` SDC that
       does not exist, and stops at the scan stitch, whose chain plans are keyed by design name.
       Built instead as a variant of ``rhc_top``, it still finds ``rhc_top`` in the checks and steps
       around the flow: ``scripts/layout_files.py`` fixes the top to ``rhc_top`` with the variants
       base and eco, so the own checks (channels, PLL, SRAM leads, spare reach, flat timing,
       insertion, forwarded clocks) read ``rhc_top``'s build, the lead trim extracts through
       ``signoff/rhc_top.toml``, the layout targets, ``make signoff`` and CI's early step list
       ``rhc_top`` alone, and the abstract and GDS take the cell name ``rhc_top``. Beside its locked
       limits ``rhc_top_nw`` has no sign-off configuration.
     - serious
     - The plan states that ``rhc_top_nw`` is a variant of the ``rhc_top`` flow (design
       ``rhc_top``, notch corner nw) with its own results, its own sign-off configuration on the
       same design description, a variant nw in the own checks and their make include, the
       variant's configuration in the lead trim, a layout and sign-off step in ``make signoff``,
       an early step in CI, and the name of its hand-off cell.
     - CI's early step on ``rhc_top_nw``; the own checks with the nw variant, whose reports name
       ``rhc_top_nw``'s files (run r43); sign-off of ``rhc_top_nw`` (runs r43, r45)
   * - NW-2
     - The floorplan and pin scripts place the north-east top only. With the mirrored polygon on
       release 1.4's sizes (inner corner at 1,620.48, 1,323.00) ``floorplan.tcl`` and ``io.tcl``
       take the notch's x as the spine's east edge, so the spine is 0 um wide: partitions 0 and 1
       go R0 at x = 0, 2 and 3 MY at x = 1,620.48 over the spine and the east column, the shot
       buffer macros at x = 0 and 836 above y = 1,340.32, inside the notch, the PLL at
       x = 1,520.64 across a partition, the north pin range runs from 1,630.48 down to 1,610.48,
       and the wall pins stand at x = 1,619.91, inside the notch. ``floorplan_outline.py``
       prints the north-east polygon alone.
     - serious
     - The plan lists every item that depends on the corner, and the scripts take each from the
       setting: the polygon, the spine from the partition width to the die width less it (1,620.48
       to 1,964.64 um in both tops), partitions 0 and 1 in the column under the shot buffer and 2
       and 3 under the notch, R0 west of the spine and MY east of it, the shot buffer with its
       plain channel in its column, the wall pins' offset and the north range from the notch
       wall to the far edge of the spine.
     - the floorplan check on ``rhc_top_nw``'s placed layout, 20 of 20 (run r43, and CI)
   * - NW-3
     - The plan does not give the PLL's orientation, and three scripts read its pins in the
       master's frame. Placed MY, as a true mirror needs, the PLL's pins move to 60.8 to 152.0 um
       from its west edge while the Metal2 corridors of ``floorplan.tcl`` stay at 48.0 to
       139.2 um, each pin at least 1.6 um from a corridor's centre, so all 12 signal pins (REF_CLK
       and CLK_OUT among them) are closed in. ``clock_root.tcl`` puts the scan mux over x + 120 um
       while CLK_OUT is at x + 80 um. ``analog_supply.tcl`` keeps the VDDA pad west and the VSSA
       pad east, so the 20 um VDDA strap runs from x - 22 to x + 170 um across the VSSA pin at
       x + 30 to x + 50 um, and the VSSA strap across VDDA, which shorts the two on TopMetal2.
       Kept R0, the clock root is not mirrored: CLK_OUT stays at x = 1,812.48, 19.9 um east of
       the spine's centre line (run r36).
     - serious
     - The PLL stays R0 in both tops, as its team drew its views and pads, and the plan states
       what that leaves unmirrored (NW-4). The corridors and the mux's place come from the placed
       pins, and each analog pad from the side of its placed supply pin, so that another
       orientation cannot pass unnoticed.
     - the PLL checks (halo 0 nets, VDDA 0.274 mV) and sign-off's routing and LVS on
       ``rhc_top_nw`` (runs r43, r45)
   * - NW-4
     - The plan says both forwarded clock lines keep their length. In run r36 core_clk_out runs
       1,432.9 um from its tap at x = 1,854.72 to its port buffer beside the pin at
       (1,964.07, 1,512.00), and core_clk_out_in (core_clk_out_west there) 3,306.6 um: 833.5,
       768.4, 835.9 and 20.0 um through three repeaters to a port buffer that placement left at
       x = 805.44, then 848.8 um unbuffered to its pin at x = 0.36. The tap offsets are signed
       toward the north-east top's pins (core_clk_out +40 um, core_clk_out_in -40 um) and
       CLK_OUT stays east of centre (NW-3), so in the mirror core_clk_out grows by 124 um with the
       offsets as set, or by 41 um with their signs flipped, and core_clk_out_in by 42 um or
       -40 um. With the lines' resistance and capacitance of run r38's extraction scaled by
       length (856 ohm and 0.184 pF slow for core_clk_out), core_clk_out reaches its pin 0.029 and
       0.015 ns later (slow, fast) for 124 um and 0.010 and 0.005 ns for 41 um, and core_clk_out_in
       moves by about 0.006 ns (estimates). Against run r38's leads (1.356 and 0.586 ns for 1.37
       and 0.58, 0.990 and 0.417 ns for 0.96 and 0.40, +- 0.03) the offsets as set put
       core_clk_out's slow lead at 1.327 ns and flipped ones core_clk_out_in's at about 0.996 ns,
       both outside, and the root delay moves both leads alike. core_clk_out's run from the mux,
       which decides its repeaters, grows from about 1,470 to 1,520 um, 80 um short of the
       1,600 um spacing at which it would take a repeater, which kept its fast lead out of reach
       in runs r28, r29 and r32.
     - serious
     - Each tap is placed at the mirror image of ``rhc_top``'s about the spine's centre line, by
       an offset from that line whose sign follows the side of its pin, rather than at a signed
       offset from the mux. core_clk_out_in's port buffer gets a place by rule, so that the
       line's length follows the outline in both tops. The plan states the differences left.
     - the forwarded clocks check on ``rhc_top_nw``: 1.376 / 0.864 / 0.589 and 0.969 / 0.588 /
       0.388 ns at the slow, typical and fast corners (run r43)
   * - NW-5
     - The flow's lead targets (core_clk_out 1.035 and 0.378 ns, core_clk_out_in 0.522 and
       0.067 ns) are the interface's leads less a difference measured on ``rhc_top``'s routed
       layout. The specification's Forwarded clocks section says that difference moves with the
       floorplan (up to 0.05 ns between runs r26 and r28, 0.12 ns for core_clk_out_in between runs
       r29 and r36) and is measured again when the floorplan changes. ``rhc_top_nw`` then needs a
       first routed layout and targets of its own, which the plan's single setting rules out. The
       plan also does not say whether the interface's one table of leads binds ``rhc_top_nw``,
       though the forwarded clocks check reads that table and release 1.4 meets it with nothing
       to spare (core_clk_out_in 0.990 ns, listed in ``signoff/pending``).
     - moderate
     - The plan states that ``rhc_top_nw`` meets the interface's leads as they stand, so that one
       neighbour design serves both writers, budgets a first layout to measure the differences,
       and lists its lead targets among the settings that differ between the two tops.
     - the forwarded clocks check on ``rhc_top_nw``; the differences and the targets of each top
       are in run r43's record
   * - NW-6
     - The plan gives no orientation for the shot buffer macros. Mirrored as drawn, the upper row
       turns MY and the lower row R180. ``capture_regions.tcl`` and ``capture_placement.tcl``
       take every orientation but MX for pins down, so the lower macros' 25 um capture strip and
       capture rows go below them (y 1,315.32 to 1,340.32), over the 20 um plain channel and
       partition 1, 118.78 um from A_DOUT, which faces up into the band. The SRAM read needs its
       flops at the pins (specification, SRAM read path). Mirroring gains nothing: A_ADDR, A_CLK,
       A_MEN and A_DLY sit at 376 to 409 um of the 784.48 um width, and A_DIN and A_DOUT span
       it.
     - moderate
     - The capture scripts take the pin edge from the orientation's flip in y (MX and R180). The
       macros are mirrored with the outline (MY and R180), which the plan states, so the
       derivative stays a plain mirror of ``rhc_top``.
     - the floorplan check's macro orientation and the SRAM leads check on ``rhc_top_nw``, 40 of
       40 (run r43)
   * - NW-7
     - ``scripts/check_floorplan.py`` judges the north-east top alone, and its level branch is
       keyed by design name. Run on run r36's placed top mirrored as the plan draws it
       (partitions by index, shot buffer R0 and MX in the east column, PLL R0), it fails the
       L-shape (it requires the north-east corner missing), partition places, partition
       orientation, PLL place and pin sides (67 of 205), and passes the shot buffer check,
       "north-west above partition 1", for macros in the north-east, because that test and the
       PLL's take the spine from partition 0's east edge, here 3,585.12 um.
     - moderate
     - The check reads the notch's corner from the flow's settings and derives from it the
       missing corner, the columns, the partitions' places by index and orientations by side,
       the shot buffer's column and every pin edge, with the spine taken from the polygon.
     - the floorplan check on ``rhc_top_nw``'s placed layout (20 of 20), and on ``rhc_top``'s with
       the corner nw, where it fails on the outline (run r43)
   * - NW-8
     - The shot input arm keeps its budget only if its region moves with it. In run r36 the shot
       input pins stand at x = 0.36, y 1,462.86 to 1,546.86, the port registers in a fence at
       x = 0 to 240 um, and shot_in_ready's register at x = 340. Run r38 keeps 0.989 ns from
       shot_in_valid to shot_in_ready (2.63 ns inside), 1.190 ns into the data registers,
       1.616 ns out on shot_in_ready and 2.008 ns from the head register to the dispatcher, slow.
       For ``rhc_top_nw`` the scripts draw that fence at x = 0 to 240 um, inside the notch, put
       the pins on the left edge (``io.tcl``) and the lead room blockage beside core_clk_out_in's
       pin at x - 48 to x + 48 um, clipped at 0 only, so that at the east edge it stands 47.6 um
       beyond the die.
     - moderate
     - The fence, the pin edge and the lead room follow the shot buffer's column, the fence
       measured from the outer edge and the blockage clipped to the die on both sides.
     - the floorplan check and sign-off's port budgets on ``rhc_top_nw``: shot input +0.702 ns,
       shot_in_ready +1.266 ns by the path classes (run r43)
   * - NW-9
     - The plan says links 0-1 and 2-3 cross a 20 um channel. The edge pins sit on the partition's
       spine-facing edge, 159 to 227 um (lower edge) and 423 to 479 um (higher edge) above its
       bottom, so in run r36 the hops run along the spine, pin to pin: 0-1 406 um up and 456 um
       down, 1-2 609 and 559 um (345 um of them across the spine), 2-3 934 and 884 um, the
       longest. The mirror keeps them, and the relay's four stages keep at least 2.87 ns at the
       slow corner (run r38).
     - minor
     - None in the design. The plan's table gives these lengths.
     - sign-off's setup on ``rhc_top_nw``, +0.249 ns; the partition links' classes +2.118 ns
       (run r43)
   * - NW-10
     - The plan holds the 16-cycle bound by the far link stages sitting as far from the
       dispatcher as in ``rhc_top``, but it also leaves placement free, so those distances are
       not kept. In run r36 the dispatcher's command register (1,625.28, 1,209.60) lies 834 um
       from stripe 0's command stage and 1,129 um from stripe 3's, and the partial stages 17 to
       273 um from the partitions' sum pins and 49 to 224 um from the dose scaling's registers.
       The latency is set by the stage count, and each stage keeps at least 2.87 ns of setup,
       slow (run r38: 3.15 ns into stripe 0's command stage, 4.41 ns on the partials). The
       tightest path to the far stripes is the partition reset, 0.640 ns to stripe 0 and
       0.646 ns to stripe 3.
     - minor
     - None in the design. The plan gives the stage count and these margins as the reason, and
       says that partitions 0 and 1 move to the east column (MY) with every connection
       unchanged.
     - FIGURE max_latency in ``+test=workload``; sign-off's setup on ``rhc_top_nw``, +0.249 ns
       (run r43)
   * - NW-11
     - The plan's row puts the shot buffer's band under TopMetal2 straps across the whole die.
       Above y = 1,323 they end 2 um short of the notch wall, so the band's eight VDD straps
       (1,962.64 um, 4.74 ohm each) reach one die edge: the west one in ``rhc_top``, the east one
       in ``rhc_top_nw``. Sign-off feeds every strap over its whole length, since the straps are
       the pins, so its drop (run r38: VDD 0.73 mV, VSS 1.05 mV against 12 mV) cannot change with
       the side. Fed from the edge alone, the band's 19.0 mW (13.0 mW in its macros) would drop
       about 5 mV along those straps in both tops (estimate, run r38's instance power spread
       evenly). Nothing else is sided: the straps run east to west, the partitions keep their x,
       the TopMetal1 straps meet the shot buffer macros within 1 um of where they do in
       ``rhc_top``, and an R0 PLL keeps VDDA at 0.29 mV and VSSA at 0.61 mV.
     - minor
     - None in the grid. The plan's row states the feed that sign-off models, and the
       integration notes give ``rhc_top_nw``'s strap ends.
     - sign-off's ir on ``rhc_top_nw``: 0.245% against ``rhc_top``'s 0.330%, both on release
       1.5's grid (run r43)
   * - NW-12
     - The requirements' floorplan item places the notch at the north-east, the shot input on the
       west edge and the output on the notch's east-facing edge. The specification's Forwarded
       clocks section (core_clk_out_in "on the west edge"), its pin edge table and the
       integration notes describe that top alone, and the plan does not say that ``rhc_top_nw``
       departs from the item or which of its limits still hold.
     - minor
     - The plan states the departure and that the channels, routing layers, PLL halo and pads
       hold as in ``rhc_top``. The specification and the integration notes name each edge by the
       notch's corner.
     - reading of the documents

   * - AR16-1
     - The first plan's items for the top (P2 1,700, P3 4,100, T1 14,400, T2 5,600, T3 700 um2)
       add up to 26,500 against the 28,500 that a 326.40 um spine needs, and its cover ("the
       placement growth falls with P3") counts P3 twice. Recounted, 24,450 to 26,650, so the spine
       would run at 55.3 to 55.6% with global routing already 7 tracks over.
     - serious
     - The plan takes the other split: 159-row partitions (or fewer) and the top's own cells kept,
       with T1 as the cover for 160 rows.
     - run r49: both tops' die_area_um2 goal, spine width and global-route overflow
   * - AR16-2
     - T2 sums the four partials in cycle 9, from the link's stages beside the partition pins. For
       stripes 0 and 3 the wire to the dose scaling is 660 to 1,300 um (about 3 ns) in series with
       the masked four-operand add (5.0 to 5.3 ns in run r22), against 5.93 ns.
     - serious
     - T2 is dropped. The four partial registers stay in the dose scaling.
     - reading of the plan; the top's partial-sum class in run r49
   * - AR16-3
     - At two stencil cells a word takes two cycles. A centre hold register that loads every cycle
       shows the next word in the second half: in sweep 1, slot 1, new cells (0, 30..31) took
       centre cells (0, 4..7); 3,442 wrong operands a step in a cycle model.
     - moderate
     - Every register of P1 loads on the word's last half. The hold register itself went with
       AR16-7.
     - the partition bench's diffusion runs built once with two stencil cells (run r47)
   * - AR16-4
     - T1's 14,400 um2 holds only with AND-OR selects on a decoded write-back enable; with
       two-input multiplexers it is about 12,500. Each release select then drives 64 bits in place
       of 48, on a path that needed repair buffers before.
     - minor
     - The estimate is 12,500 to 14,700 before growth, and the select is left to synthesis on a
       one-hot write-back enable.
     - the top's area by unit after synthesis (run r47) and its output queue class (run r49)
   * - AR16-5
     - P3 counted 4,100 um2 for the top, more than all 564 of its macros' tie cells (4,093 um2);
       with a fanout of 8 at least 18 stay on each macro, so at most about 3,570 a level.
     - minor
     - P3 was tried first and left out, since the placement repair gives each macro pin its own
       tie cell again.
     - run r46
   * - AR16-6
     - P1 as first planned (one read ahead, a hold register and kept cells) saves about 23,300
       um2 when its selects are priced as synthesis builds them (a22oi), not 26,000, which leaves
       161 rows with no margin.
     - moderate
     - P1 takes AR16-7's schedule, and the partition the 159-row split or fewer.
     - the partition's area by unit after synthesis and routing (run r47, run r48)
   * - AR16-7
     - Row j-1's two banks are idle for the whole of sweep j, so the centre word and its neighbour
       word can be read in the slot that uses them; the word 0 copy, the hold register, the two kept
       16-bit cells and east_saved (176 flops, about 11,000 um2) are not needed.
     - moderate
     - P1's schedule is this one (table in the specification's P1), reviewed again before its RTL.
     - ``+test=diffusion``, ``+test=boundary`` and the vector runs, step_cycles 1,056 (run r47)
   * - AR16-8
     - P2's figures in the plan (4,300 and 1,700 um2) differ from the synthesis trial's (3,900 and
       1,600), since the plan multiplied by the layouts' growth and did not say so.
     - minor
     - The plan gives both, before and after growth.
     - run r46
   * - AR16-9
     - A write-back pointer taken as the dose pointer less two is wrong for a lone shot: the dose
       pointer moves to 6 after shot 5's cycle 12 and stays, so the new dose goes into entry 4 and
       a pop sends entry 5's old dose.
     - minor
     - The write-back pointer is a counter of its own, advanced by each shot in cycle 14, with an
       assertion that it equals the release pointer plus the queue's count.
     - ``+test=random`` with gaps and back-pressure, the assertion (run r47)
   * - AR16-10
     - P1's centre and neighbour selects, left open between steps, pass every shot read into the
       lanes' adders, where the south word reads zero.
     - minor
     - They read zero outside a step, as the south word does.
     - the partition's power on the workload run (run r48)
   * - AR16-11
     - The step's bank reads rise from 1,024 to 2,432 a partition, about 2.3 mW more at 49.6 pJ a
       read (16.2 to about 18.5 mW), which the plan did not state.
     - moderate
     - The plan states the rise as an estimate; the goals of 23.9 and 141.6 mW hold.
     - sign-off power of both levels (run r48, run r49)
   * - AR16-12
     - Slot 7 reads word 7 again for its lane 0 alone; 16 flops would save 128 reads a step (about
       0.2 mW).
     - minor
     - Kept as it is: the release trades power within its goals for area, and the plan says so.
     - sign-off power (run r48)
   * - AR16-13
     - At two cells a north word loaded in the word's first half gives the second half's lanes the
       new row: 1,024 wrong north operands a step, first in sweep 1, slot 0, half 1.
     - minor
     - The north words and the west carry load in the word's last half, as in release 1.5.
     - the two-cell diffusion runs (run r47)
   * - AR16-14
     - Two sentences of P1 disagreed with its table: the west cell of words 1 to 6 is the carry,
       not the other bank, and slot 2's carry comes from slot 0.
     - minor
     - The text now follows the table, and the Diffusion step section no longer speaks of two line
       buffers.
     - reading of the specification
   * - B2-1
     - A straddling shot needs two words from each bank, and the four-bank shot unit reads each
       bank once in cycle 3; reconfigured it reads one word twice, and a second read without a
       window puts its partial on the next shot's sum.
     - serious
     - Every two-bank shot has a fixed two-cycle read window, the second word is forwarded and
       selected in cycle 6, and a straddling partition is held a third cycle. Synthesis kept
       cycle 6 inside 7.273 ns, so the latency stays 15.
     - back-to-back straddling shots and a shot in the next stripe against the model at the
       two-bank setting; FIGURE max_latency; the cycle-6 synthesis trial (run r52)
   * - B2-2
     - The bench's 600 straddling shots need three cycles each at two banks (333 milli against a
       floor of 490), the partition bench spaces shots two cycles apart, and the activity check
       expects 608 reads a bank a step and 256-word clears.
     - serious
     - Each of these follows the bank setting, derived once in the specification, and is unchanged
       at four banks.
     - the benches at both settings
   * - B2-3
     - The centre row and its east and west neighbours share one bank; reading the neighbours again
       puts 24 accesses a sweep on it, a 3,126-cycle step and a rate of 0.56.
     - serious
     - The centre row is read in plain order, each word computed one slot late from a held centre
       word and the west carry, and the south row is read in the other bank with word 7 first.
     - the two-bank step figure (2,090 cycles) and the diffusion runs against the model; the
       locked step goal
   * - B2-4
     - 7.273 - 0.220 - 6.56 - 0.328 - 0.030 - 0.350 = -0.215 ns (-0.39 ns at the worst slew), so
       release 1.3's 0.20 ns least lead passes a macro that misses setup.
     - serious
     - The 512x64 macro's clock leads its capture flops by 0.47 to 0.80 ns at the slow corner,
       from the capture gate and a delay stage on its branch.
     - the lead check at the grade's bounds; sign-off setup of ``rhc_stripe_b2``
   * - B2-5
     - 4,096 / (4,192 + 2,094) = 0.65, not 0.69.
     - moderate
     - Estimate corrected; the specification's is 0.650 with its stalls.
     - the locked rate goal on FIGURE shot_rate_milli
   * - B2-6
     - A partition at 850,000 um2 gives a top of 5,312,000 um2 at release 1.6's spine density.
     - moderate
     - The partition's bound is 830,000 um2.
     - both levels' goals on die_area_um2
   * - B2-7
     - A crossing bound of 7.0 ns grows to 7.35 ns with the 5% derate, over the period.
     - minor
     - 6.9 ns, written into the grade's constraints, not taken as 95% of the period (6.909 ns).
     - sign-off's sdc and exceptions checks of both levels
   * - B2R-1
     - Plain shots A and B two cycles apart and a straddling C two cycles after B: C reads in A's
       cycles 7 and 8, so A's deposit is still pending when B's arrives, and A's heat is lost.
     - serious
     - A straddling shot issues three or more cycles after its partition's previous shot, as well
       as before its next one; the dispatcher holds it and the shot unit asserts it.
     - the bench at the two-bank setting with the bank's pending-deposit assertion live;
       plain, plain, straddling shots against the model
   * - B2R-2
     - The clear length at the ports, the partition bench's clear time-out and its outer-edge
       zeros follow the bank setting and were not listed; at two banks stripe 0's zero would
       arrive four cycles after its use.
     - minor
     - The interface specification gives 512 cycles for the grade, and the section lists the
       three expectations.
     - the partition bench at the two-bank setting
   * - B2R-3
     - The stencil table gave bank C rows j and j-2, and the north line buffer was said to load the
       centre word register, the wrong way round.
     - minor
     - Text corrected.
     - reading of the specification
   * - TR-1
     - A shot held in the candidate register by a step, a clear or the output credits, issued after
       a HEAT_GAIN write's acknowledge, deposits with the old gain.
     - serious
     - A HEAT_GAIN write forms a waiting candidate's heat again, and issue waits one cycle for it.
     - ``+test=gain_at_issue`` at both bank settings (run r57)
   * - TR-2
     - A shot held 65,536 cycles or more reports a wrapped MAX_LATENCY (877 after 66,413 cycles).
     - serious
     - Expiry flags in every output queue place and the port register; a flagged latency reads
       0xFFFF.
     - ``+test=latency_saturation`` at both bank settings (run r57)
   * - TR-3
     - A core reset just after the core side acknowledges a read returns 0 to the host, a value that
       no register held.
     - serious
     - The read word has no reset, so an acknowledge in the synchronizer takes the value read.
     - ``+test=reset_race`` at both bank settings (run r57)
   * - TR-4
     - rhc_top and rhc_top_nw tie the PLL to 13 / 2, 162.5 MHz, against the required 137.5 MHz.
     - serious
     - The PLL header ties 11 / 2 for every top.
     - the bench's check of both forwarded clocks against 40 ns / 5.5 in every run (run r57)
   * - TR-5
     - Both shot streams' budgets count from one pin while each lead counted from its own port
       registers' mean, so the port hold checks were optimistic by up to 0.091 ns.
     - minor
     - The leads count from the budgets' reference pin; a pin of each stream's own failed
       sign-off's budget check (run r56).
     - the forwarded clock check on every top (runs r56, r57)
   * - TR-6
     - CI proved the synthesized netlist, so a connection broken by the scan swap, the stitch, the
       spares or placement's repair passed.
     - minor
     - CI proves each partition's placed netlist with scan_en held at 0.
     - CI's equivalence steps; a netlist with one input moved fails (run r57)
   * - TR-7
     - The interface promised that test mode without a reset changes no grid cell, but deposits
       made in test mode stay in the deposit history and reach the grid afterwards.
     - minor
     - The promise is removed; the core reset that spans the change clears the grid.
     - reading of the interface specification

The ``+test=readout`` run (cases readout_edges and saturation) covers grid edges, corners and
saturation, and ``+test=random`` (cases defaults, random_mix and dose_table) the register defaults,
the table and dose saturation.
