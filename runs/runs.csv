run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,2026-12-21,rhc_stripe,synthesis,0.08,0,,,,638026,15938 cells with 2900 registers at STENCIL_CELLS 4; 14172 at 2
r01,2026-12-21,rhc_top,synthesis,0.01,0,,,,746446,14477 cells with 5174 registers; partitions and PLL as black boxes
r02,2026-12-21,rhc_stripe,placement,0.811,0,-0.174,30,,,1620.48 x 574.56 um at 52.1%; no scan
r02,2026-12-21,rhc_top,placement,0.136,0,-0.226,551,,,L-shaped 3571.7 x 1549.8 um box; no scan
r03,2026-12-21,rhc_stripe,placement,0.809,0,-0.239,4,,700399,scan on: 2 chains of 1450 flops; flow SDC with scan_en and test_mode free; 1620.48 x 627.48 um at 52.2%
r03,2026-12-21,rhc_stripe,clock tree,1.166,0,0.100,,,709955,10 levels and 464 buffers; flops at 1.32 to 1.40 ns estimated; 69 hold buffers
r03,2026-12-21,rhc_stripe,global route,1.175,0,0.101,15,,713265,91 input diodes; 15 hold buffers
r03,2026-12-21,rhc_stripe,final,1.14,0,0.11,,0,713265,Metal2 to Metal5; 38 antenna jumpers; fill without decap; 54.2% utilization
r04,2026-12-21,rhc_stripe,clock tree,,,,,,,trial with 100 um buffer spacing: 22 levels and 628 buffers; flops at 1.82 to 1.91 ns; not kept
r05,2026-12-21,rhc_stripe,signoff,0.936,0,0.103,,0,713265,SIGNOFF FAIL: 18 checks failed only on stale pending rows; testbench failing outside the partition
r05,2026-12-21,rhc_stripe,signoff,0.936,0,0.103,,0,713265,SIGNOFF OPEN: 26 passed; open gatesim (top reg_ack from a random start); rtl (rst_n called synchronous); record
r06,2026-12-21,rhc_top,placement,0.534,0,-0.605,,,449461,scan on against the partition's final views: chains 8 and 9 of 2554 and 2553 flops and chain 10 of 58; density 0.648 against 0.60
r06,2026-12-21,rhc_top,clock tree,0.518,0,0.102,,,466007,partition pins 0.69 to 0.73 ns and their flops 1.94 to 1.98 ns against 1.93 ns for the top's flops (slow); core_clk_out moved from 2.10 to 1.92 ns
r06,2026-12-21,rhc_top,global route,0.750,0,0.100,257,,472965,364 diodes at partition inputs and 220 at the gates they drive; 14 more from repair
r06,2026-12-21,rhc_top,final,0.748,0,0.082,,0,472971,67 notch-wall pin shorts and 2 analog strap shorts of the first route removed; Metal2 to TopMetal1
r07,2026-12-21,rhc_top,signoff,0.814,0,0.084,,,472971,SIGNOFF FAIL: 5 passed; 21 failed only on stale pending rows; sdc (chain 10 budget); drc stopped after 2 h with 16384 markers inside the partitions' SRAMs; mutants on an older bench
r08,2026-12-21,rhc_top,placement,0.817,0,-0.598,,,449046,rebuilt with chain 10's ref_clk budget in the flow constraints; density 0.648
r08,2026-12-21,rhc_top,clock tree,0.634,0,0.100,,,,partition pins 0.63 to 0.65 ns and their flops 1.89 to 1.91 ns against 1.74 to 1.83 ns for the top's flops (slow); core_clk_out 1.78 ns at a 1.78 ns mean
r08,2026-12-21,rhc_top,global route,0.804,0,0.085,188,,470254,584 partition diodes and 14 from repair
r08,2026-12-21,rhc_top,final,0.898,0,0.097,,0,470254,same DEF from two rebuilds; halo; VDDA drop; flat timing and insertion (2.08 ns) checks pass
r08,2026-12-21,rhc_top,signoff,1.009,0,0.052,,0,470254,SIGNOFF PASS: 30 passed with the partition's passing run on the same GDS; extra rules left to the partitions; recorded
r09,2026-12-21,rhc_stripe,signoff,0.936,0,0.103,,0,713265,SIGNOFF PASS: 29 passed; recorded in runs/signoff.csv
r09,2026-12-21,both,own checks,0.936,0,0.065,,,,flat timing; insertion 2.081 ns; halo; VDDA 0.198 mV; channels 20 um; scan shift; reset X check pass; partition utilization 54.2% misses 52 +- 2
r10,2026-12-21,rhc_stripe,final,0.99,0,,,0,,outline growth 1.11: 169 rows; 49.6% placed and 51.3% routed
r10,2026-12-21,rhc_stripe,final,0.80,0,,2,0,709241,outline growth 1.10: 168 rows; 49.9% placed and 51.6% routed
r10,2026-12-21,rhc_top,clock tree,,,,,,,forwarded clock lines from the scan mux; buf_16 tap and repeaters every 900 um; estimated leads 1.074 and 0.543 ns (slow)
r10,2026-12-21,rhc_top,final,0.34,0,,,0,5040552,extracted leads 1.238 and 0.955 ns (slow) and 0.509 and 0.367 ns (fast); flat setup +0.473 and hold +0.056 ns
r10,2026-12-21,rhc_stripe,signoff,0.675,0,0.102,,0,709241,SIGNOFF PASS: 29 passed; recorded
r11,2026-12-21,rhc_stripe,final,0.95,0,,4,0,710935,lane registers by column; 167 rows; 50.4% placed and 52.3% routed
r11,2026-12-21,rhc_stripe,signoff,0.820,0,0.082,,0,710935,SIGNOFF PASS: 29 passed; recorded
r11,2026-12-21,rhc_top,final,0.59,0,,111,0,5012900,global route ended at 111 overflow and detailed route at 0 violations; leads 1.37 and 0.96 ns (slow)
r11,2026-12-21,rhc_top,signoff,0.564,0,0.079,,0,5012900,SIGNOFF PASS: 30 passed; recorded
r11,2026-12-21,both,own checks,0.563,0,0.051,,,,flat timing; insertion 2.463 ns; halo; VDDA and VSSA 0.198 mV; utilization 52.3%; channels 20 um; leads; scan shift; reset X check: all pass
r12,2026-12-21,rhc_stripe,signoff,0.820,0,0.082,,0,710935,make signoff from a clean checkout at 06f86c3 with --release: SIGNOFF PASS 30 passed
r12,2026-12-21,rhc_top,signoff,0.564,0,0.079,,0,5012900,same run: SIGNOFF PASS 31 passed; own checks pass; make views built 41 files and its hand-off check failed on the listed core_clk arcs
r13,2026-12-21,rhc_stripe,signoff,0.820,0,0.082,,0,710935,release: make signoff from a clean checkout at e3583ca with --release: SIGNOFF PASS 30 passed
r13,2026-12-21,rhc_top,signoff,0.564,0,0.079,,0,5012900,release: SIGNOFF PASS 31 passed; own checks pass; make views 44 files and hand-off check 65 passed
r14,2026-12-21,rhc_stripe,hand-off check,,,,,,,partition views read back against sign-off's netlist and SPEF: 9 passed 12 failed; up to 0.085 ns off from the flow's low via resistances; top 65 passed
r15,2026-12-21,rhc_stripe,hand-off views,,,,,,,views written from sign-off's SPEF and netlist; hand-off check 21 passed 0 failed; largest difference 0.002 ns (0.085 ns before)
r15,2026-12-21,rhc_top,hand-off views,,,,,,,same run; hand-off check against sign-off's netlist and SPEF 65 passed 0 failed; largest difference 0.006 ns (0.114 ns before)
r16,2026-12-21,rhc_top,eco,0.564,0,0.079,,0,5012942,release 1.1 ECO on the r13 top: 5 cells added 0 moved 0 removed 16 nets rerouted; rhc_top_eco SIGNOFF PASS 31 passed; own checks pass; hand-off check 65 and 21 passed
r17,2026-12-21,rhc_stripe,signoff,0.820,0,0.082,,0,710935,release 1.1 run from a clean checkout at 2cfcf59: SIGNOFF PASS 30 passed; DEF as in r13
r17,2026-12-21,rhc_top,signoff,0.564,0,0.079,,0,5012900,same run: SIGNOFF PASS 31 passed; DEF as in r13; own checks pass; hand-off check 65 and 21 passed
r17,2026-12-21,rhc_top,eco,0.564,0,0.079,,0,5012942,same run: rhc_top_eco SIGNOFF PASS 32 passed; 5 cells added 16 nets rerouted; own checks pass; hand-off check 65 and 21 passed
r18,2026-12-21,rhc_stripe,signoff,0.607,0,0.078,,0,711329,release 1.2 record build at d2bc226: SIGNOFF PASS 29 passed; power 13.508 mW (26.603 in r17); kit's extra DRC rules passed
r18,2026-12-21,rhc_top,signoff,0.629,0,0.069,,0,5000606,same build after the forwarded-clock line sizes (b38e6f1): SIGNOFF PASS 30 passed; power 89.079 mW (157.375 in r17); own checks pass (first top: leads missed by up to 0.059 ns)
r19,2026-12-21,rhc_stripe,signoff,0.607,0,0.078,,0,711329,release 1.2 run from a clean checkout at df0028d: SIGNOFF PASS 30 passed; power 13.508 mW (goal 23.9); DEF as in r18
r19,2026-12-21,rhc_top,signoff,0.629,0,0.069,,0,5000606,same run: SIGNOFF PASS 31 passed; power 89.079 mW (goal 141.6); DEF as in r18; own checks pass; hand-off check 65 and 21 passed
r20,2026-12-22,rhc_top,bench,,,,,,,PLL ratio from rtl/rhc_pll_ratio.svh: 11/2 and 13/2 pass 8 of 8 runs (rate 835 step 1056 latency 15); release 1.2 bench and mismatched ties each fail 8 of 8 on the period check; coverage 99.49/99.03 and mutants 86.7/85 unchanged; netlists equal to release 1.2's
r20,2026-12-22,rhc_stripe,bench,,,,,,,7.273 and 6.154 ns pass 7 of 7 runs; rhc_stripe_tb passes at 6.154 ns; coverage 98.8/98.2 and mutants 93.3/80 by rhc_tb alone (100/100 and 93.3/90 with both benches) unchanged
r21,2026-12-22,rhc_top,verification,,,,,,,mutants 27 of 30 (90%; r19 86.7%) and control 17 of 20 (85%); coverage 99.49/99.03; +test=held_resets catches 27; gatesim 18 of 18
r21,2026-12-22,rhc_stripe,verification,,,,,,,mutants 28/30 and 18/20 with rhc_stripe_tb and 28/30 and 16/20 by rhc_tb alone (as r19); coverage 100/100 and 98.81/98.21; activity bench catches 19 21 28 104 on RTL copies; gatesim 16 of 16
r22,2026-12-22,rhc_stripe,trial 6.154 ns routed,0.380,0,0.093,,0,714210,release 1.2 at 6.154 ns with the flow's extraction (est.); placed +0.046 with ideal clocks; clock tree +0.473; the same scripts at 7.273 give the release DEF and +0.751
r22,2026-12-22,rhc_top,trial 6.154 ns routed (release partition views),0.308,0,0.073,,0,5007582,build A (est.); placed -0.342 (shot buffer read with ideal clocks); clock tree +0.248; leads 1.366/0.992 slow
r22,2026-12-22,rhc_top,trial 6.154 ns routed (trial partition views),0.094,0,0.073,,0,5008631,build B (est.); worst is the word store read; core_clk_out lead 1.185 slow and 0.485 fast against 1.37/0.58 +-0.03
r23,2026-12-22,rhc_stripe,drc,,,,,0,,kit's extra DRC rules on release 1.2's GDS (r19) outside the release bars: 862 rules passed in 36.6 min
r23,2026-12-22,rhc_top,drc,,,,,2,,same GDS of r19 with the partitions as black boxes: 2 markers Slt.c.TM2 on the PLL's 40 um VDDA and VSSA pins (31.2 min)
r24,2026-12-22,rhc_stripe,signoff,0.607,0,0.078,,0,711329,release 1.2 from a clean checkout at 604c7fc with the new benches: SIGNOFF PASS 30 passed; DEF as in r19; 8 bench runs; mutants 93.3/80 and coverage 98.81/98.21 by rhc_tb alone
r24,2026-12-22,rhc_top,signoff,0.629,0,0.069,,0,5000606,same run: SIGNOFF PASS 31 passed; DEF as in r19; 9 bench runs; mutants 90/85 (27 caught by held_resets); power 89.079 mW; own checks activity and reset reach pass; 46.1 min
r24,2026-12-22,ci,ci,,,,,,,.ci/run in clean clones: 12 of 12 in 22.6 min at f446ce2 (levels in a row); 11 of 11 in 15.3 min at e5de21f (both levels' bench coverage and mutants side by side)
r25,2026-12-22,rhc_top,activity bench,,,,,,,top activity bench: 123 top gates and 20 macros pass on RTL and netlist; copies of top mutants 19 111 and 7 fail it; sign-off's top mutant survivors 7 17 19 94 105 111 (11.3 min)
r26,2026-12-22,rhc_stripe,final,0.38,0,,,0,,first layout of the 162.5 MHz grade (est.); netlist ties FB_DIV 13 and OUT_DIV 2
r26,2026-12-22,rhc_top,final,0.13,0,,,0,,same (est.); leads core_clk_out 1.268/0.797/0.519 miss the interface; SRAM leads check fails on the read nets' buffers
r27,2026-12-22,rhc_stripe,final,0.303,0,0.086,,0,,build 7 of 7 (est.): A_CLK on the capture gate's net with the strip; capture flops at their pins cost the stencil lanes 0.3 to 0.5 ns (builds 2 to 6 down to -0.195)
r28,2026-12-22,rhc_top,final,0.24,0,,109,0,,build 13 (est.): root delay 1 stage; lines trimmed on the routed layout; leads 1.372/0.871/0.583 and 0.962/0.599/0.391 ns
r29,2026-12-22,rhc_stripe,signoff,0.175,0,0.090,,0,,first sign-off of the grade in the working build: every design check passed; record and levels failed; extra rules passed 2435 s
r29,2026-12-22,rhc_top,signoff,0.209,0,0.055,,0,,same run; forwarded clocks failed on sign-off's extraction (flow's via resistance 10x lower); power density traced
r30,2026-12-22,both,release 1.2 rebuilt,0.607,0,0.069,,0,,make release RELEASE=1.2: SIGNOFF PASS both; DEFs equal r19's
r31,2026-12-22,rhc_top,drc,,,,,0,,PLL VDDA and VSSA pins 20 um: kit's extra rules pass on the top (1822 s); PLL drop 0.274 mV
r32,2026-12-22,rhc_stripe,signoff,0.175,0,0.090,,0,1041320,release 1.3 at b71104f: SIGNOFF PASS 30 passed (481 s); DEF b7f07b72; power 15.688 mW; extra rules pass 1145 s
r32,2026-12-22,rhc_top,signoff,0.182,0,0.069,,0,6048937,same run: SIGNOFF PASS 31 passed (674 s); DEF a99bcff5; power 102.957 mW; own checks fail only on core_clk_out fast lead 0.616; views 65/65 and 21/21; extra rules pass 1066 s
r32,2026-12-22,ci,ci,,,,,,,.ci/run in a clean clone at 8025474: 10 of 10 passed in 8.6 min
r33,2026-12-22,rhc_top,final,0.340,0,0.066,,0,,builds 1 and 3 (DEF 857d58bb): core_clk_out's line without a repeater; leads 1.368/0.873/0.599 and 0.975/0.602/0.398 ns on sign-off's extraction; slack and electrical pass
r33,2026-12-22,rhc_top,final,,,,,0,,build 2: clock tree targets from build 1's difference dropped the root delay; leads 1.221/0.482 and 0.935/0.349 ns (slow/fast) fail
r34,2026-12-22,rhc_top,route,0.32,0,,93,0,,shot input region takes its port buffers and keeps rows free beside the capture strips: its overflow 149 to 0 tracks; none short of raw tracks (r32 8); finishing failed in the lead trim (port buffer of core_clk_out_west found no room)
r34,2026-12-22,rhc_top,signoff slack,0.372,,0.082,,,,build 3 final layout (leaf buffers in the region): slack 45 of 45; electrical fails on clkbuf_leaf_27_net5727 fanout 9 and shot_out_ready without a port buffer
r34,2026-12-22,rhc_top,route,0.16,0,,82,0,6048937,build 7: region edges on rows; shot_out_ready buffer restored; SRAM pins off the 9-pin leaf; halo blockage to gcell line (PLL overflow 16 to 0); TopMetal1 without reserve; overflow 93 to 82 (none short of raw tracks); finished
r34,2026-12-22,rhc_top,signoff slack,0.049,,0.030,,,,build 7: slack 45 of 45 and electrical 19 of 19 pass; core_clk_out_west leads 0.731/0.409/0.231 fail (r32 0.969/0.599/0.397)
r35,2026-12-22,rhc_stripe,final,0.261,0,0.073,,,,spare groups: 19 groups of 20 cells; reach 188.4 of 200 um; slack and electrical pass; structure and equiv pass; utilization 53.5% fails 52 +- 1; DEF 3ef5e478
r35,2026-12-22,rhc_top,final,0.359,0,0.054,,,,spare groups: 27 groups of 20 cells; reach 183.2 of 200 um; slack electrical structure clocks pass; own checks pass but partition utilization; DEF aacbac2b
r35,2026-12-22,rhc_stripe,final,-0.022,,0.090,,,,reviewed spare groups: 21 groups of 16 cells 1.7%; reach 169.5 of 180 um; utilization 52.3%; spare flops on chains; setup fails by 0.022; electrical structure equiv pass; DEF f1a44844
r35,2026-12-22,rhc_top,final,0.520,,0.067,,,,reviewed spare groups: 26 groups of 16 cells 2.1%; reach 178.8 of 180 um; chains 8 and 9 at 2299; slack fails on the partition view only; electrical structure equiv pass; DEF 88c8e915
r36,2026-12-22,rhc_stripe,signoff slack,0.099,0,0.086,,0,,release 1.4 base partition: 21 spare groups (1.7%); setup repaired with a 0.3 ns margin (was -0.022 at sign-off); utilization 52.3%; DEF 6e487cba
r36,2026-12-22,rhc_top,route,,,,341,0,,spares and core_clk_out line without the region fix: leaf fanout 11 fails electrical; core_clk_out_west 0.915/0.354 out
r36,2026-12-22,rhc_top,signoff slack,-0.046,,,49,0,,with the region fix: shot_out_ready's restored X1 port buffer misses setup; core_clk_out 1.310/0.607 out
r36,2026-12-22,rhc_top,signoff slack,0.117,,0.053,68,0,,X4 port buffer: slack and electrical pass; tree step took no root delay; core_clk_out_west 0.876/0.324 out
r36,2026-12-22,rhc_top,final,,,,67,0,,west targets from the measured difference and three trim rounds on the new partition: leads 1.356/0.586 and 0.990/0.417 by the trim; DEF 972ce41a (built twice)
r37,2026-12-22,rhc_top_eco,final,0.010,0,0.068,,0,,STATUS[4] from 8 spares (7 gates and a flop) and 9 layout nets; 23 nets routed again; cells and fill unchanged; Metal1 to Metal5 changed; equiv and frozen pass; DEF e72f27bc
r38,2026-12-22,rhc_stripe,signoff,0.099,0,0.086,,0,1053571,release 1.4 from a clean clone at 0ceebcf: SIGNOFF PASS 30 items; power 16.199 mW
r38,2026-12-22,rhc_top,signoff,0.010,0,0.068,67,0,6098289,release 1.4 base: SIGNOFF PASS 31 items; power 105.069 mW; own checks fail core_clk_out_west slow lead 0.990 (0.96 +- 0.03)
r38,2026-12-22,rhc_top_eco,signoff,0.010,0,0.068,,0,6098289,"release 1.4 ECO: SIGNOFF PASS 32 items; 0 cells changed, 23 nets rerouted; every own check passes (west lead 0.981); views 65 of 65 top, 21 of 21 partition"
r38,2026-12-22,rhc_top,release rebuild,0.182,0,0.069,,0,,make release RELEASE=1.3: DEFs equal r32's; SIGNOFF PASS both levels; core_clk_out fast lead 0.616 as r32
r38,2026-12-22,ci,ci,,,,,,,.ci/run in a clean clone at 0ceebcf: 11 of 11 in 11.2 min with run r38 running beside it
r38,2026-12-22,ci,ci,,,,,,,.ci/run in a clean clone at f379980 with an empty HOME: 11 of 11 passed in 10.5 min
r39,2026-12-23,rhc_top,verification,,,,,,,folded STATUS[4] sources at 00e799c: 10 of 10 runs pass (rate 835 step 1056 latency 15); coverage 99.50/99.04; mutants 27/30 and 17/20 as release 1.4's ECO bench; 20 of 23 hand mutants of the fold caught; the READOUT sweep of dose_clamped at 0164902 catches the other 3 (late set and late READOUT) with figures unchanged
r39,2026-12-23,rhc_stripe,verification,,,,,,,folded sources at 00e799c: RTL unchanged; 8 of 8 runs pass; coverage 100/100 (98.8/98.2 by rhc_tb alone); mutants 28/30 and 18/20 with rhc_stripe_tb (control 80% by rhc_tb alone) as run r21
r40,2026-12-23,rhc_stripe,parasitics fit,0.100,0,0.086,,,,release 1.4's layout (DEF 6e487cba) on fitted layer values: worst setup read +0.044 by the flow's extraction (was +0.322) and -0.389 at global route (was +0.646) against +0.100 at sign-off; vias 20 ohms a cut (were 2)
r40,2026-12-23,rhc_stripe,final,0.463,0,0.076,,0,1053571,build 1 without setup margin: slack passes; electrical fails on clkbuf_leaf_2_clk fanout 9 of 8 after the SRAM clock move; power 16.120 mW
r40,2026-12-23,rhc_stripe,signoff,0.509,0,0.069,,0,1053571,build 2 with SRAM clock pins off an overfull leaf: every design check passes; record fails on release 1.4's recorded setup; power 16.172 mW; utilization 52.2%; reach 169.1 um; DEF 2b776efe (built twice)
r41,2026-12-23,rhc_top,final,0.397,0,0.022,63,0,,build 0: the old line and trim on the current RTL: leads 1.379/0.867/0.575 and 0.994/0.581/0.363 (core_clk_out_in out at slow and fast)
r41,2026-12-23,rhc_top,final,,,,85,,,build 1 (failed): trim stage beside each pin; legalization scattered the stage and the trim's first route stopped at DRT-0073 under a held wire
r41,2026-12-23,rhc_top,final,0.155,0,0.049,68,0,,build 2: lines priced on Metal4 and nets beside a changed slot left free; trim at the bottom of its range; leads 1.372/0.851/0.569 and 0.961/0.595/0.394
r41,2026-12-23,rhc_top,final,0.186,0,0.029,65,0,,build 3: targets from build 2's difference; 8 chain stages; leads 1.358/0.861/0.592 and 0.961/0.591/0.393
r41,2026-12-23,rhc_top,final,0.019,0,0.015,87,0,,build 4 (result): shortest chain within 5 ps (7 stages); 3 then 3 cells swapped in place and 5 then 4 stage nets routed again with no other wire changed; leads 1.366/0.860/0.582 and 0.966/0.592/0.391; DEF 80356152 (built twice)
r42,2026-12-23,rhc_top,class analysis,0.184,0,,,,,release 1.3 top by path class on sign-off's extraction: worst shot_in_valid into shot_in_ready; write pointer into SRAM enable +0.689; flat worst +0.175 inside the partitions
r42,2026-12-23,rhc_top,class analysis,0.010,0,,,,,release 1.4 top by path class: worst write pointer into macro 3 A_MEN (clock -0.04; data -0.46; falling edge setup -0.18 ns); three repair buffers sized up read +0.673 there and +0.416 for the top (estimate; not built)
r42,2026-12-23,rhc_top,first global placement,,,,,,,release 1.4 floorplan with release 1.3's full-height input region: control back east (write_pointer x 464 um) and output queue back north (y 1329 um); 1.3 floorplan with the free rows: control west (354 um) and queue north; placement only
r43,2026-12-23,rhc_top,global route,,,,63,,,"folded RTL on release 1.4's top scripts: 63 tracks over the reserve (rhc_top_nw 77)"
r43,2026-12-23,rhc_top,global route,,,,1634,,,"output queue's 1,478 cells in a region across the spine's north end: global routing failed; region reduced to 262 cells beside the wall"
r43,2026-12-23,rhc_top,global route,,,,5,,,"TopMetal1 straps at 151.2 um: 21 to 5 tracks (rhc_top_nw 53 to 28); pockets beside the PLL halo emptied: rhc_top_nw 17"
r43,2026-12-23,rhc_top,signoff,0.267,0,0.035,7,0,6151672,"--record: SIGNOFF PASS; DEF f6e37d87; leads 1.383/0.852/0.577 and 0.964/0.595/0.410; extra DRC rules pass; flat +0.266"
r43,2026-12-23,rhc_top_nw,signoff,0.249,0,0.027,8,0,6151672,"--record: SIGNOFF PASS; DEF 8dc87e1d; leads 1.376/0.864/0.589 and 0.969/0.588/0.388; extra DRC rules pass; flat +0.231"
r43,2026-12-23,rhc_stripe,signoff,0.509,0,0.069,,0,1053571,"--record on run r40's partition (DEF 2b776efe): SIGNOFF PASS; 16.172 mW; 52.2%"
r44,2026-12-23,release 1.4,release rebuild,0.010,0,0.068,,0,,"make release RELEASE=1.4: DEFs equal r38's (6e487cba, 972ce41a, e72f27bc); SIGNOFF PASS partition, base top and ECO; base own checks miss core_clk_out_west 0.990 as r38; top sign-off and own checks run again in the worktree after a stale folder from a stopped first attempt"
r45,2026-12-23,rhc_stripe,release,0.509,0,0.069,,0,1053571,"make signoff --release in a clean clone at eaec2cc: SIGNOFF PASS; DEF 2b776efe"
r45,2026-12-23,rhc_top,release,0.267,0,0.035,7,0,6151672,"SIGNOFF PASS; DEF f6e37d87; own checks pass; views 65/65 and 21/21"
r45,2026-12-23,rhc_top_nw,release,0.249,0,0.027,8,0,6151672,"SIGNOFF PASS; DEF 8dc87e1d; own checks, scan shift and reset X check pass; views 65/65 and 21/21"
r45,2026-12-23,ci,ci,,,,,,,".ci/run in a clean clone at eaec2cc with an empty HOME: 14 of 14 in 11.4 min with run r45 beside it"
r46,2026-12-23,rhc_stripe,breakdown,,,,,,347703,"routed standard cells of release 1.5 by unit and class from run r45's sign-off netlist; placement repair kept off, downsizing and shared macro tie cells recovered nothing"
r46,2026-12-23,rhc_top,breakdown,,,,,,446211,"routed standard cells of release 1.5 by unit and class from run r45's sign-off netlist"
r46,2026-12-23,rhc_stripe,synthesis trial,0.02,0,,,,635468,"high effort on release 1.5's RTL: 3,924 um2 and 419 cells less, macros included; equivalence proved"
r46,2026-12-23,rhc_top,synthesis trial,0.001,0,,,,715892,"high effort on release 1.5's RTL: 1,584 um2 less, macros and black boxes included"
r47,2026-12-23,rhc_stripe,synthesis,0.03,0,,,,603876,"P1 on high effort: 14688 cells, 2332 registers; bench 11 of 11, lines and branches 100%, mutants 28 of 30 and 18 of 20; equivalence proved"
r47,2026-12-23,rhc_top,synthesis,0.04,0,,,,709549,"T1 and T3 on high effort: 13994 cells, 4330 registers; bench 14 of 14, lines 99.52%, branches 99.09%, mutants 26 of 30 and 18 of 20"
r50,2026-12-23,release 1.5,release rebuild,0.267,0,0.035,,0,,"make release RELEASE=1.5: DEFs equal r45's (2b776efe, f6e37d87, 8dc87e1d); SIGNOFF PASS partition, rhc_top and rhc_top_nw; 15 of 15 steps"
r48,2026-12-23,rhc_stripe,trial,0.49,0,,74,0,961690,"density 0.60: routed clean, global routing 74 tracks over the reserve at the stencil hub; 0.55 gave 59 and +0.43 ns"
r48,2026-12-23,rhc_stripe,signoff,0.589,0,0.073,38,0,961690,"155 rows at density 0.52: SIGNOFF PASS with --record; 301,009 um2 of routed cells (52.5%), power 18.491 mW; DEF 27c6d465"
r49,2026-12-23,rhc_top,signoff,0.488,0,0.039,3,0,5759022,"on run r48's partition: SIGNOFF PASS with --record; spine 352.32 um, placed cells 395,354 um2 (-3.5%); own checks pass; leads within 0.019 ns; 113.906 mW; IR 0.747%"
r49,2026-12-23,rhc_top_nw,signoff,0.490,0,0.031,8,0,5759022,"same scripts with the notch at the north-west: SIGNOFF PASS with --record; own checks, scan shift and reset X check pass; leads within 0.020 ns; 113.912 mW"
r51,2026-12-23,rhc_stripe,release,0.589,0,0.073,38,0,961690,"make signoff --release in a clean clone at 7369a85: SIGNOFF PASS; DEF 27c6d465"
r51,2026-12-23,rhc_top,release,0.488,0,0.039,3,0,5759022,"SIGNOFF PASS; DEF a5e6990e; own checks pass; views 65/65 and 21/21"
r51,2026-12-23,rhc_top_nw,release,0.490,0,0.031,8,0,5759022,"SIGNOFF PASS; DEF e2540398; own checks, scan shift and reset X check pass; views 65/65 and 21/21"
r51,2026-12-23,ci,ci,,,,,,,".ci/run in a clean clone at 7369a85 with an empty HOME: 14 of 14 in 625 s; at 202168d 14 of 14 in 741 s"
r52,2026-12-23,rhc_stripe_b2,synthesis,0.025,0,,,,482896,"two-bank grade at 7.273 ns: cycle 6 meets at the smallest area; at 6.154 ns with the reads cut it meets at +0.044 (cycle 6 worst), so latency stays 15; release 1.6's settings give release 1.6's netlists byte for byte"
r53,2026-12-23,rhc_stripe,release,0.589,0,0.073,38,0,961690,"make release RELEASE=1.6: SIGNOFF PASS; DEF 27c6d465 as run r51"
r53,2026-12-23,rhc_top,release,0.488,0,0.039,3,0,5759022,"make release RELEASE=1.6: SIGNOFF PASS; DEF a5e6990e as run r51"
r53,2026-12-23,rhc_top_nw,release,0.490,0,0.031,8,0,5759022,"make release RELEASE=1.6: SIGNOFF PASS; DEF e2540398 as run r51; 15 of 15 steps"
r54,2026-12-23,rhc_stripe_b2,layout,0.569,0,0.075,5,0,771806,"one row of 512x64 banks along the north edge, pin strip blocked; hub regions tried (13 and 32 tracks) and left out; lead stage buf_1 0.36 ns flat, dlygate4sd1_1 0.46, dlygate4sd2_1 0.55 ns slow"
r54,2026-12-23,rhc_top_b2,layout,1.02,0,0.023,3,0,4994405,"spine 408.96 um at 54.4% (release 1.6: 54.2%); own forwarded clock targets, leads within 0.010 ns"
r55,2026-12-23,rhc_stripe_b2,signoff,0.569,0,0.075,5,0,771806,"SIGNOFF PASS with --record and the grade's benches; coverage 99.1/98.8, mutants 29/30 and 16/20; 15.391 mW"
r55,2026-12-23,rhc_top_b2,signoff,0.812,0,0.032,3,0,4994405,"SIGNOFF FAIL: 28 passed; mutants 25/30 (83.3% against 85%, pending) and levels (read the partition's first report); 92.919 mW"
r56,2026-12-24,rhc_top,layout,0.437,0,0.041,4,0,5759022,"trial: shot streams' budgets and leads from a pin of their own port registers; trim misses 0.004 and 0.012 ns; sign-off sdc 21 of 23 against the mean of every core_clk register, so the one pin is kept and the leads move to it; DEF d23b938b, first layout a5e6990e as run r53"
r57,2026-12-24,rhc_stripe,signoff,0.589,0,0.073,38,0,961690,"layout rebuilt from the committed scripts, DEF 27c6d465 as run r53; SIGNOFF PASS (29 passed) with --record; bench at 11 / 2; 18.762 mW"
r57,2026-12-24,rhc_stripe_b2,signoff,0.569,0,0.075,5,0,771806,"layout rebuilt, DEF 9366c0f4; SIGNOFF PASS (29 passed) with --record; 15.391 mW"
r57,2026-12-24,rhc_top,signoff,0.589,0,0.021,8,0,5773639,"heat at issue, MAX_LATENCY saturation, read word without reset, PLL 11 / 2, leads from the budgets' reference pin; spine 361.44 um; first run mutants 25/30, then SIGNOFF PASS (30 passed), mutants 28/30; every own check passes; DEF b4ab43c5"
r57,2026-12-24,rhc_top_nw,signoff,0.310,0,0.039,5,0,5773639,"the same changes; first run mutants 25/30, then SIGNOFF PASS (30 passed); every own check passes; DEF c9f012d2"
r57,2026-12-24,rhc_top_b2,signoff,0.877,0,0.041,16,0,5012795,"the same changes on the two-bank partition; spine 422.40 um; first run mutants 25/30 (OPEN on the old row), then SIGNOFF PASS (30 passed), mutants 26/30; every own check passes; DEF bc91ae17"
r58,2026-12-25,rhc_stripe_b2,signoff,0.569,0,0.075,4,0,771806,"new machine (Xeon 2.00 GHz); layout rebuilt, DEF 9366c0f4; SIGNOFF PASS (30 passed); mutants 29/30 and 16/20"
r58,2026-12-25,rhc_top_b2,signoff,0.876,0,0.041,16,0,5012795,"new machine; layout rebuilt, DEF bc91ae17; SIGNOFF OPEN (29 passed) on the tool: row: mutants 25/30, 14 undecided under the proofs' 20 s CPU limit (44 s needed); lane-mutant-proof passes, fails at bit 8; clean-clone CI 23 passed in 39.7 min"
