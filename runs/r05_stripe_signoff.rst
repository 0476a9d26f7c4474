Partition sign-off on the routed layout
=======================================

Run r05 ran the whole sign-off of rhc_stripe twice on the layout of run r03, with eight
threads. Each run took about 25 minutes, most of it in the DRC deck.

First run
---------

The verdict was SIGNOFF FAIL. Every layout, timing and deck check had passed its own items, and 18
of them failed only because the pending list still held their rows from before the layout
existed::

   FAIL  slack        42 of 43 items passed, 346 s
           fail pending/*: nothing fails under the pending row rhc_stripe:slack: remove the row

The top's testbench, which tests the partition where it stands, failed all seven tests on the
RTL, on the synthesized netlist and on the final netlist alike (``shot_in_ready low with only 24
shots taken and not delivered``). Coverage, mutants, power and drop failed with it. The
testbench was still being finished, and the failure lies outside the partition.

Fix
---

We removed the rows under which nothing fails and gave each remaining miss its figure and cause.
By the second run the testbench had been finished and passed.

::

   PASS  bench        10 of 10 items passed, 121 s
   PASS  drc          3 of 3 items passed, 1559 s
   OPEN  rtl          7 of 8 items passed, 394 s
           fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   SIGNOFF OPEN rhc_stripe (not signed off): 26 passed; open: gatesim, rtl, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - FAIL, 21 checks failed
     - OPEN, 26 passed
   * - setup slack, slow corner (ns)
     - +0.936
     - +0.936
   * - hold slack, fast corner, func and shift (ns)
     - +0.103
     - +0.103
   * - clock latency, slow corner mean (ns)
     - 1.38
     - 1.38
   * - port register skew (ns)
     - 0.055
     - 0.055
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - power (mW) and static drop (%)
     - not run
     - 26.3 and 0.03

What stays open, each with its row in ``signoff/pending``:

- gatesim: from one of the random start states the top raises reg_ack at 20 ns while ref_rst_n
  is low, on the synthesized and the final netlist alike. The partition takes no part in it.
- rtl: the design description calls rst_n synchronous, while the partition's registers take it as
  an asynchronous reset. Every register's next state matches.
- record: no signed-off run is recorded yet.

The mutant check passed but left five survivors in the partition's RTL (in ``rhc_stencil.sv``
lines 199 and 273, ``rhc_stripe.sv`` line 51 twice and ``rhc_sram_256x64.sv`` line 22), which the
testbench does not yet tell apart.
