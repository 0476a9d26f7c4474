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
cases SP-1 to SP-10. The specification and the interface
specification carry every fix.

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
     - Port delays count from the mean clock arrival at each interface's port registers, which stay
       within 300 ps of it. core_clk_out and core_clk_out_in leave ahead of that mean by a stated
       lead at each corner, which the neighbours' trees match.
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
       leave ahead of their port registers' mean arrival by a lead that the interface states at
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

The ``+test=readout`` run (cases readout_edges and saturation) covers grid edges, corners and
saturation, and ``+test=random`` (cases defaults, random_mix and dose_table) the register defaults,
the table and dose saturation.
