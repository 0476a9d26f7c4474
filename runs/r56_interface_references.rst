Shot streams' reference pins
============================

Run r56 lays out release 1.6's partition and top again, first with the constraints as they were
and then, as a trial, with each shot stream's budgets counted from its own port registers, and
decides where the budgets and the forwarded clocks' leads count from. Figures are from sessions at one corner
each on sign-off's extraction, as sign-off times them, unless they name the flow.

Cause
-----

Both streams counted their budgets from one pin, the register nearest the mean of every core_clk
register, while each forwarded clock leads the mean at its own stream's port registers. The first
layout reproduced release 1.6's top (means 3.025 and 3.116 ns at the slow corner, 1.299 and 1.343
ns at the fast one). Its common pin lay 0.081 ns after the shot_in_* mean and 0.010 ns before the
shot_out_* mean at the slow corner, 0.025 and 0.019 ns at the fast one. Against its leads, the
input hold checks were 0.081 and 0.025 ns optimistic and the output hold checks 0.010 and 0.019
ns.

Trial
-----

- The constraints gave each stream the clock pin of its own port register nearest that stream's
  mean at every corner timed in the session (``interface_reference``), and the clock alone before
  the tree.
- The forwarded clock check read every delay of a stream's ports as the timer holds them and took
  the lead from the one reference pin that they name. It failed where a delay named none, where the
  ports named two, or where the pin was none of the stream's port registers.
- The clock tree step sized the lines and the root delay for the leads over those pins, and the
  trim's corner sessions asked the constraints for them.

Means and pins of the routed top
--------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Stream
     - Registers
     - Mean (ns)
     - Reference pin
     - Off the mean (ps)
   * - slow
     - shot_in_*
     - 66
     - 3.009
     - u_shot_buffer.port_data[47]$_DFF_P_/CLK
     - +7.3
   * - slow
     - shot_out_*
     - 104
     - 3.108
     - u_out_queue.shot_out_data[26]$_DFFE_PP_/CLK
     - +0.7
   * - fast
     - shot_in_*
     - 66
     - 1.285
     - u_shot_buffer.port_data[47]$_DFF_P_/CLK
     - +2.8
   * - fast
     - shot_out_*
     - 104
     - 1.334
     - u_out_queue.shot_out_data[5]$_DFFE_PP_/CLK
     - -0.3

The layout tool, openroad and sta picked the same pins with the slow corner alone, the fast corner
alone and both loaded (port_data[47] and shot_out_data[26] with both), on this layout and on the
first. Note that the second nearest register lies only 0.01 to 0.06 ps farther, while on the first
layout the layout tool's arrivals at these registers were 3.1 ps earlier than OpenSTA's, and
varied by 0.1 ps (one standard deviation) about that. At the slow corner the two nearest share a
leaf net and move alike. At the fast corner shot_out_data[5] leads out_stamp[2], on another leaf,
by 0.013 ps in openroad, so on another layout the timers can pick different pins there, both
within a picosecond of the mean.

Port slacks
-----------

Worst slack in ns. Before is the first layout with the old constraints, after the second layout
with the new ones.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - shot_in_data, shot_in_valid
     - 0.700 / 0.698
     - 0.363 / 0.335
     - 1.899 / 1.898
     - 0.099 / 0.094
   * - shot_in_ready
     - 1.787 / 1.742
     - 0.665 / 0.709
     - 2.308 / 2.296
     - 0.226 / 0.239
   * - shot_out_data, shot_out_valid
     - 2.042 / 2.026
     - 0.554 / 0.520
     - 2.646 / 2.656
     - 0.201 / 0.177
   * - shot_out_ready
     - 0.665 / 0.494
     - 0.370 / 0.370
     - 2.065 / 2.009
     - 0.100 / 0.110

On one layout the constraints alone move the shot_in_* input hold by -0.068 and -0.020 ns and the
shot_out_* output hold by -0.012 and -0.017 ns (slow and fast). shot_out_ready's setup falls 0.171
ns, 0.155 ns of it with the second layout's repair (0.510 ns there with the old constraints).
The whole top reads setup +0.437 ns and hold +0.041 ns (first layout +0.488 and +0.048 ns).

Leads
-----

The forwarded clock check passes 6 of 6 on the second layout::

   PASS func slow core_clk_out: lead 1.366 ns, the arrival 3.108 ns at the reference pin u_out_queue.shot_out_data[26]$_DFFE_PP_/CLK (+0.0007 ns from the mean 3.108 ns of 104 shot_out_* port registers, 3.044 to 3.137) less 1.743 ns at the port (table 1.37 +- 0.03)
   PASS func fast core_clk_out_in: lead 0.411 ns, the arrival 1.287 ns at the reference pin u_shot_buffer.port_data[47]$_DFF_P_/CLK (+0.0028 ns from the mean 1.285 ns of 66 shot_in_* port registers, 1.260 to 1.330) less 0.876 ns at the port (table 0.40 +- 0.03)

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Trim's largest miss
   * - core_clk_out, first layout over the mean
     - 1.357
     - 0.857
     - 0.588
     - 0.013
   * - core_clk_out, second layout over its pin
     - 1.366
     - 0.858
     - 0.584
     - 0.004
   * - core_clk_out_in, first layout over the mean
     - 0.942
     - 0.600
     - 0.419
     - 0.019
   * - core_clk_out_in, second layout over its pin
     - 0.948
     - 0.596
     - 0.411
     - 0.012

With shot_in_* counting from the whole clock's pin again, the check fails at every corner (slow
lead 1.024 ns over that pin against 0.96 +- 0.03). With the table's slow figure for
core_clk_out_in set to 0.90, it fails that row alone. With shot_in_ready alone on the whole clock's
pin, it fails with two reference pins. The interface's table keeps its figures.

Sign-off
--------

``--only sdc,constrained,slack`` on the second layout: slack 45 of 45, constrained 19 of 19, and
sdc 21 of 23. Sign-off judges every budget against the mean of all core_clk registers::

   fail input_delay/func: shot_in_data[0], shot_in_data[10], shot_in_data[11] and 62 more: [-0.07664, 3.223] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.3); shot_out_ready: [0.02172, 2.922] ns against the mean clock arrival at fast_1p32V_m40C (min at most 0, max at least 2.9)

With the old constraints the same layout passes sdc 23 of 23. The early run on the synthesized
top passes sdc 23 of 23, constrained 19 of 19 and exceptions 3 of 3.

Decision
--------

Sign-off counts every port budget from the register nearest the mean of every register of the
budget's clock, so per-stream pins cannot pass it. The constraints keep that one pin for both
streams, and the leads are measured from it instead: the forwarded clock check takes each lead from
the reference pin that the written-out constraints give the stream's ports (and still fails where a
delay names none or the ports name two), the clock tree step and the trim aim at the same pin, and
the interface specification, section Forwarded clocks, states it. Over that pin the first layout's
core_clk_out_in reads 1.024 ns at the slow corner against 0.96 +- 0.03, so the trim takes it back to
the table on the next layout of each top (run r57).

What failed or went unchecked
-----------------------------

- The early run's lock check fails: the three limits files differ in their comments from the
  locked copies. This run changed none of them.
- The project's own checks and the hand-off views and check (65 and 21 items) pass on the second
  layout, with the partition's and the top's extraction in place of whole sign-off runs.
- rhc_top_nw and rhc_top_b2 share these constraints and scripts and were not laid out again. No
  whole sign-off ran. The trial's constraints were not kept.
