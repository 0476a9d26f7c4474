Forwarded clock trim in place
=============================

Run r41 gives each forwarded clock line a trim stage whose masters the trim on the routed top
swaps in place, so that a trim round routes again only the few microns of wire between the
stage's cells. It is five builds of the top at 4 threads, from synthesis of the current RTL
(STATUS[4] folded in, core_clk_out_in) on release 1.4's partition, each judged by
``scripts/forwarded_clocks`` and ``signoff run signoff/rhc_top.toml --only timing`` on sign-off's
extraction. Build 0 is the old line and trim on this RTL. Build 4 is the result: built again
from the committed scripts, it gave the same final DEF (md5 ``80356152``).

Cause
-----

The old trim sized the root delay, each line's last repeater (the tap on core_clk_out) and its
port buffer, legalized the changed cells and routed their nets again. A changed tap or root delay
routes the mux output net again, and a changed tap routes core_clk_out's 1.45 mm run; a changed
port buffer routed core_clk_out_in's port net, which ran 800 um on Metal5 from the buffer at
x = 810 um to the pin. Each such route moves the leads by tens of picoseconds (run r33), and the
trim read only the slow and the fast corner, with sizes that move both leads of a line alike.
On this RTL its three rounds ended with core_clk_out_in out at both corners:

::

   lead trim round 1: core_clk_out_repeater_0 from sg13g2_buf_16 to sg13g2_buf_8
   lead trim round 1: core_clk_out_in_repeater_3 from sg13g2_buf_16 to sg13g2_buf_8
   lead trim round 1: output5783 from sg13g2_buf_2 to sg13g2_buf_8
   lead trim round 2: core_clk_root_delay_0 from sg13g2_buf_16 to sg13g2_buf_8
   lead trim round 2: output5783 from sg13g2_buf_8 to sg13g2_buf_16
   lead trim result core_clk_out_in: leads 0.994/0.363 ns (slow/fast), largest miss 0.037

Design
------

- Each line now ends beside its pin in a receiver, a trim stage of three cells and the port
  buffer. The receiver takes the long run, so no long net touches a stage cell. The tree step
  places the port buffer in the row nearest to the pin and the stage and receiver inward along
  that row, both found by query of the pin and the rows. It first takes out the partial blockage
  that ``lead_room.tcl`` leaves beside each pin, because the legalizer kept every cell out of it:
  in build 1 it moved core_clk_out_in's stage 50 um up and its port buffer 48 um from the pin.
- Every stage master fits one 3.84 um slot: sg13g2_buf_4, sg13g2_dlygate4sd1_1 and
  sg13g2_dlygate4sd2_1 fill it, sg13g2_buf_1 and sg13g2_buf_2 leave the rest to filler. The two
  delay cells have their pins on the other side from sg13g2_buf_4's, so a swap always routes the
  stage's nets again. At the stage's loads (5 to 15 fF) the buffers shrink 1.84 to 2.06 times from
  slow to fast and the delay cells 2.11 to 2.21 times, from the kit's Liberty. The 125 ordered
  choices set the line's delay in steps of a few picoseconds, but move its fast delay against its
  slow delay by only about 0.02 ns.
- The trim writes the layout, runs sign-off's extraction, and reads each corner (slow, typical,
  fast) in a session of its own with that corner's Liberty only, as the forwarded clock check
  does. Each session gives the port's arrival for all 125 choices of each stage. The choice with
  the smallest largest miss of the interface's leads is taken, or of those within 1 ps of it the
  one that changes fewest cells. The changed masters are swapped at the slot's corner, fill in the
  slot is taken out and put back, and only the changed cells' nets are routed again. Every other
  signal net is held special and dont_touch for that route, but for the nets whose wires pass
  within 2 um of a changed slot: in build 1 a held Metal2 wire of
  ``u_shot_buffer.g_skid[0].entry[0]`` covered sg13g2_dlygate4sd2_1's output pin, and the route
  stopped with DRT-0073, for want of an access point on core_clk_out_in_trim_0/X.
- The next round compares the nets of the two written DEFs and lists every net whose wire
  changed, and the leads it reads against the last round's prediction. A session checks that the
  laid masters read the same before and after its swaps, so that a swap cannot lose a net's
  parasitics unseen; in build 3 it stopped the build on a difference of 2 fs, and now allows 0.1 ps.
- The stage adds 0.4 to 0.9 ns at the slow corner to each line, which the root delay gives back,
  so the chain may take eight stages. The tree step prices the lines on Metal4, where their long
  runs are routed: the platform's signal wire has 3.3 times Metal4's resistance, and with it the
  step read build 1's lines 0.35 to 0.43 ns slower than sign-off's extraction at the slow corner.
  It sizes the chain, the repeaters, the port buffers and the stage's first masters together,
  starts each stage in a mix of buffers and delay cells, and keeps the shortest chain within 5 ps
  of the best fit.
- The root delay, the taps, the repeaters and the port buffers are fixed after the tree step.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Build
     - Change
     - Result
   * - 0
     - the old line and trim (commit 00e799c)
     - core_clk_out 1.379 / 0.867 / 0.575, core_clk_out_in 0.994 / 0.581 / 0.363 ns (slow /
       typical / fast); forwarded clocks 4 of 6
   * - 1
     - the new line end and trim, placement parasitics, targets from build 0's difference
     - stage cells scattered up to 50 um by legalization; the trim's first route stopped at
       DRT-0073. Its first reading: 1.317 / 0.822 / 0.564 and 0.959 / 0.634 / 0.461
   * - 2
     - blockage taken out, nets beside a changed slot left free, lines priced on Metal4
       (targets from build 1's clock tree database read that way)
     - the routed leads came 0.11 to 0.21 ns under the step's prediction at the slow corner and the
       trim ended at the bottom of its range (buf_1 / buf_4 / buf_1): 1.372 / 0.851 / 0.569 and
       0.961 / 0.595 / 0.394
   * - 3
     - targets from build 2's difference, 0.021 / -0.041 ns (core_clk_out) and 0.055 / -0.001 ns
       (core_clk_out_in)
     - 8 chain stages; 1.358 / 0.861 / 0.592 and 0.961 / 0.591 / 0.393
   * - 4
     - the shortest chain within 5 ps of the best fit
     - 7 chain stages; 1.366 / 0.860 / 0.582 and 0.966 / 0.592 / 0.391

The difference between the tree step's leads and the routed ones moved away from build 2's, from
which the targets came, by +0.042 / +0.041 ns (core_clk_out) and -0.006 / -0.020 ns
(core_clk_out_in) in build 3, and by +0.039 / +0.027 and -0.037 / -0.032 ns in build 4 (slow /
fast). The stage covered all of them.

Rounds of build 4
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 16 16

   * - Round
     - Reading, slow / typical / fast (ns)
     - Change and prediction (ns)
     - Nets routed again
     - Nets whose wire changed
   * - 1
     - core_clk_out buf_4 / buf_4 / sd1: 1.413 / 0.893 / 0.607; core_clk_out_in buf_4 / buf_4 /
       sd1: 0.921 / 0.566 / 0.373
     - core_clk_out to buf_4 / sd2 / buf_1: 1.367 / 0.861 / 0.583; core_clk_out_in to buf_4 /
       buf_1 / sd1: 0.959 / 0.588 / 0.388
     - 5 (3 cells), 37 nets left free
     - (first reading)
   * - 2
     - core_clk_out 1.366 / 0.860 / 0.582 (-0.001 / -0.001 / 0.000 from the prediction);
       core_clk_out_in 0.959 / 0.588 / 0.388 (0.000)
     - core_clk_out_in to sd1 / buf_2 / buf_2: 0.970 / 0.595 / 0.392
     - 4 (3 cells), 13 left free
     - 5, the five routed in round 1
   * - 3
     - core_clk_out_in 0.966 / 0.592 / 0.391 (-0.004 / -0.002 / -0.001)
     - none
     - 0
     - 4, the four routed in round 2
   * - result
     - the same
     -
     -
     - 0

::

   lead trim round 2: 5 nets with changed wires since round 1: core_clk_out_in_line_5 core_clk_out_in_line_6 core_clk_out_line_2 core_clk_out_line_3 core_clk_out_line_4
   lead trim round 3: 4 nets with changed wires since round 2: core_clk_out_in_line_4 core_clk_out_in_line_5 core_clk_out_in_line_6 core_clk_out_in_line_7
   lead trim result core_clk_out: buf_4/dlygate4sd2_1/buf_1, leads 1.366/0.860/0.582 ns (slow/typical/fast), largest miss 0.004, 0.000/0.000/0.000 ns from the last prediction
   lead trim result core_clk_out_in: dlygate4sd1_1/buf_2/buf_2, leads 0.966/0.592/0.391 ns (slow/typical/fast), largest miss 0.009, 0.000/0.000/0.000 ns from the last prediction

No net beyond those routed again changed its wire in any round of builds 2 to 4, none of the nets
left free was moved, and each detailed route ended with no violation. In build 4 the stage nets
are 1.8 to 9.1 um long and the port nets 1.7 and 5.9 um, where core_clk_out_in's port net was
800 um before. The long runs (770 to 1,411 um on Metal2 to Metal5), the mux output net and the
chain's nets kept their wires. Every reading lay within 0.005 ns of the round's prediction at
every corner.

Results
-------

.. list-table:: Leads on sign-off's extraction, ``scripts/forwarded_clocks`` (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Clock
     - Interface
     - Build 0 (old trim)
     - Build 4
     - Miss, build 4
   * - core_clk_out
     - 1.37 / 0.86 / 0.58
     - 1.379 / 0.867 / 0.575
     - 1.366 / 0.860 / 0.582
     - -0.004 / 0.000 / +0.002
   * - core_clk_out_in
     - 0.96 / 0.60 / 0.40
     - 0.994 / 0.581 / 0.363 (out)
     - 0.966 / 0.592 / 0.391
     - +0.006 / -0.008 / -0.009

::

   PASS func slow core_clk_out_in: lead 0.966 ns, the mean arrival 2.685 ns at 66 shot_in_* port registers (2.665 to 2.822) less 1.719 ns at the port (table 0.96 +- 0.03)
   PASS func fast core_clk_out_in: lead 0.391 ns, the mean arrival 1.177 ns at 66 shot_in_* port registers (1.169 to 1.213) less 0.787 ns at the port (table 0.40 +- 0.03)
   forwarded clocks (extracted parasitics): 6 passed, 0 failed

Every build from 2 on had each lead within 0.012 ns of the interface's at every corner. Release
1.4's base read core_clk_out 1.356 / 0.586 and core_clk_out_west 0.990 / 0.417 ns (slow / fast,
run r36).

.. list-table:: Timing, ``signoff run ... --only timing`` (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Build
     - Setup, func slow
     - Hold, func fast
     - Hold, shift fast
     - Core clock at the output registers, slow / fast
     - Insertion (own check)
     - Port skew
   * - release 1.4 (r38)
     - +0.010
     - +0.068
     - +0.068
     -
     -
     -
   * - 0
     - +0.397
     - +0.062
     - +0.022
     - 2.166 / 0.917
     - 2.457
     - 0.089
   * - 2
     - +0.155
     - +0.070
     - +0.049
     - 2.523 / 1.088
     - 2.827
     - 0.148
   * - 3
     - +0.186
     - +0.066
     - +0.029
     - 2.762 / 1.206
     - 3.092
     - 0.149
   * - 4
     - +0.019
     - +0.054
     - +0.015
     - 2.669 / 1.159
     - 2.963
     - 0.137

Every build passes slack, clocks and electrical (45, 16 and 19 items). The worst paths are all port
paths: setup from shot_out_ready into the output queue's clock gates and registers, hold from
scan_in[8] and the shot inputs into the shot buffer's registers. Their budgets count from the
mean arrival, and the 5% derates on the reference and on the capture clock get no credit for the
common clock path, so the port paths lose about a tenth of the insertion that the chain adds:
0.05 to 0.06 ns of setup at the slow corner and 0.02 to 0.03 ns of hold at the fast one. Beyond
that, the three builds with the new line differ by 0.17 ns of setup and 0.034 ns of hold. Build
4's scan_in[8] path reads 0.007 ns less than build 0's on the same endpoint, and its capture
clock is 0.009 ns nearer the reference; the rest is a faster data path through the port's hold
buffer.

Layout checks on build 4
------------------------

``signoff run signoff/rhc_top.toml --only placement,routing,antenna,drc,lvs``:

::

   PASS  placement    3 of 3 items passed, 7 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  routing      6 of 6 items passed, 189 s
   FAIL  drc          3 of 4 items passed, 1723 s

The DRC deck's only markers are metal1_pin_Offgrid (16,384, the report's limit), all inside the
SRAMs of the four partitions, at y up to 1,232 um. This build folder holds no sign-off of the
partition, so the top's run reads the partition's layout flat, SRAM cells included, where release
1.4's top run left the partition out. The deck found nothing in the top's own cells, the trim
stages and their fill among them. LVS compared 94,182 instances, 19,935 nets and 209 ports with no
open, short or port fault, and errs on the same missing partition sign-off.

What failed or went unchecked
-----------------------------

- Hold on build 4 is +0.015 ns in shift mode at the fast corner, below build 0's +0.022 and
  release 1.4's +0.068, and setup is +0.019 ns, below build 0's +0.397 and above release 1.4's
  +0.010. The hold target of this change is missed. The flow repairs the shift paths' hold on
  core_clk and its own extraction, and sign-off's shift mode at the fast corner reads them 0.04 ns
  tighter than its functional mode; these port paths were left as they are.
- The stage moves a line's fast lead against its slow lead by only about 0.02 ns. In build 3
  core_clk_out needed 0.04 ns less at both corners, and the best choice left it 0.012 ns off at
  slow and fast. A larger change of the tree step's difference in that direction would leave a
  lead off by half of it.
- Build 1 failed, as above. Build 3's first final stage stopped at the trim's own check, which
  was loosened to 0.1 ps and the stage run again.
- The timing, electrical, clocks and own checks ran on every build from 2 on, and placement,
  routing, antennas, DRC and LVS on build 4 only. DRC and LVS failed for want of a partition
  sign-off in this build folder, as above. Power, IR drop and the rest of sign-off did not run.
- The derivative top ``rhc_top_nw`` was not built. The scripts find the pins, the rows and the
  direction of each line by query and need no setting of their own for it; the tree step's
  targets hold for this floorplan and are measured again on the derivative's first build.
