tamarind-rhc interface
======================

The engine takes 64-bit shots on a valid/ready stream, returns each one with its dose corrected for
the resist temperature under it, and keeps that temperature in a 128 x 128 grid of 16-bit cells.
A host sets it up through a request/acknowledge register port on the reference clock. This document
gives what is seen at every port and register of the top ``rhc_top`` and of the partition
``rhc_stripe``. The reference model (``model/rhc_model.py``) follows it bit for bit.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 16 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ref_clk
     - in
     - 1
     -
     - 25 MHz reference, PLL reference and register port clock
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ref_rst_n
     - in
     - 1
     - asynchronous
     - reference-domain reset, active low
   * - shot_in_valid
     - in
     - 1
     - core_clk
     - a shot is offered
   * - shot_in_ready
     - out
     - 1
     - core_clk
     - the engine takes a shot, from a flop
   * - shot_in_data
     - in
     - 64
     - core_clk
     - the shot
   * - shot_out_valid
     - out
     - 1
     - core_clk
     - a corrected shot is offered, from a flop
   * - shot_out_ready
     - in
     - 1
     - core_clk
     - the receiver takes it
   * - shot_out_data
     - out
     - 64
     - core_clk
     - the corrected shot
   * - core_clk_out
     - out
     - 1
     -
     - core clock for the shot formatter, ahead of the output port registers
   * - core_clk_out_in
     - out
     - 1
     -
     - core clock for the shot source, ahead of the input port registers
   * - reg_req
     - in
     - 1
     - ref_clk
     - register request
   * - reg_write
     - in
     - 1
     - ref_clk
     - 1 write, 0 read
   * - reg_addr
     - in
     - 8
     - ref_clk
     - register address
   * - reg_wdata
     - in
     - 16
     - ref_clk
     - write data
   * - reg_ack
     - out
     - 1
     - ref_clk
     - acknowledge, high for one cycle
   * - reg_rdata
     - out
     - 16
     - ref_clk
     - read data, valid with reg_ack, 0 otherwise
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz shift clock, replaces core_clk in test mode
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, also the clock gates' test enable
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk, disables the macros, bypasses the reset synchronizers and LOCK
   * - scan_in
     - in
     - 11
     - shift
     - chains 0 to 7 partitions (stripe s on 2s and 2s+1), 8 and 9 top core, 10 reference domain
   * - scan_out
     - out
     - 11
     - shift
     - tied 0 in the RTL, connected by scan insertion

Functional mode is test_mode = 0 and scan_en = 0. Shift mode is test_mode = 1 and scan_en = 1.

With test_mode = 1 and scan_en = 0 the core runs on scan_clk and the macros are disabled, so
nothing is read from or written to the grid or the shot buffer's macros. Shots are still taken
while the buffer has room, and every shot in gives one shot out, in order, with undefined contents.
The register port works as in functional mode. In test mode both reset synchronizers are held
released, so core_rst_n, ref_rst_n and LOCK reset nothing.

test_mode changes only while core_rst_n is low and scan_clk is low. The scan mux is a plain mux,
so a change at any other time can cut a pulse of core_clk, and of both forwarded clocks, short.
The core reset that spans the change clears the grid after its release, so the grid is not kept
across test mode.


Shot streams
------------

A transfer happens at a rising edge of core_clk when valid and ready are both high.

- The sender keeps shot_in_data stable and shot_in_valid high until the transfer.
- shot_in_ready is low while the core is in reset, until the clear after that reset has finished,
  and while the 1,024-shot buffer is full. The buffer is full with 1,033 shots waiting for issue,
  nine of them in registers.
- shot_in_ready can also fall while the buffer has room, because a buffer write waits one cycle
  when a read takes the same macro. It is then low for at most two cycles in a row.
- shot_out_valid is low during a core reset. Once high, shot_out_valid and shot_out_data hold until
  the transfer.
- Every shot in gives exactly one shot out, in the same order.
- A shot leaves 15 core cycles after it is issued from the buffer when shot_out_ready is high. The
  longest latency since reset, from issue to output transfer, is readable as MAX_LATENCY. It must be
  at most 16 with shot_out_ready held high.

.. list-table:: Shot format
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - last
     - last shot of a group, a diffusion step follows it
   * - 62:51
     - y
     - 7-bit row and 5-bit fraction, in 1/32 of a cell
   * - 50:39
     - x
     - 7-bit column and 5-bit fraction
   * - 38:23
     - dose
     - nominal dose
   * - 22:0
     - attributes
     - passed through unchanged

The output word is the input word with bits 38:23 replaced by the corrected dose, or by the
temperature T when CTRL.READOUT is set. Every other bit, ``last`` included, passes through.


Forwarded clocks
----------------

The shot source clocks its side of the input stream from core_clk_out_in, and the shot formatter
its side of the output stream from core_clk_out. Each forwarded clock leaves its pin ahead of the
reference pin's arrival by the lead below. The port budgets of the specification count from that
pin, so they hold at a neighbour's flops when the neighbour's own clock insertion, from our pin to
its flops, equals the lead. A neighbour balances its tree to the lead and counts the tolerance as
clock uncertainty on both checks.

The budgets of both streams and both leads count from one pin, the reference pin: the clock pin
of the core_clk register whose arrival lies nearest the mean arrival of every core_clk register of
the level. Where several corners are timed together, it is the pin whose largest distance from the
mean over those corners is least. The column Port registers names the stream that each clock serves.

In shift mode both pins carry scan_clk. Leads are measured from the PLL output, rising edge, in
functional mode, on the routed layout with extracted parasitics. The layout holds each lead within
the tolerance below of the table's figure. On-chip variation between the repeater line and our
tree adds up to 0.06 ns (5% of the forwarded clock's arrival at its pin). A neighbour therefore
counts 0.10 ns, plus its own error in matching the lead, as clock uncertainty on setup and on hold.
A neighbour tree that scales like ours (0.43 of its slow insertion at the fast corner) is within
0.02 ns of the fast leads.

Both directions have a minimum delay of 0 at the neighbour's pins. Our outputs change no earlier
than the reference pin's arrival plus the 0.05 ns hold uncertainty, and our inputs must hold until
that arrival. Hold at the neighbour's flops, with the uncertainty above, is closed on its side.

The forwarded clocks follow the core clock at all times.

- In shift mode shot_out_valid and shot_in_ready are scan flops and carry shift data at scan_clk.
  The neighbours are in test mode or held in reset while we shift.
- From a write of PLL_CTRL.RESET until LOCK, the PLL output and both forwarded clocks stop and
  restart without a defined phase. The neighbours are reset with our core.
- A core reset drives shot_out_valid and shot_in_ready low asynchronously, at any phase of the
  clock, so the neighbours are reset with our core.

.. list-table:: Forwarded clock leads
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow lead (ns)
     - Typical lead (ns)
     - Fast lead (ns)
     - Tolerance (ns)
   * - core_clk_out
     - shot_out_*
     - 1.37
     - 0.86
     - 0.58
     - 0.03
   * - core_clk_out_in
     - shot_in_*
     - 0.96
     - 0.60
     - 0.40
     - 0.03


Arithmetic
----------

Every shift is written in its own parentheses. ``>>`` is a logical shift of an unsigned value and
``>>>`` an arithmetic shift (rounding toward minus infinity) of a signed one.

Cell selection
~~~~~~~~~~~~~~

Cell (r, c) has its centre at (r + 0.5, c + 0.5) cells. For each coordinate:

.. code-block:: text

   xs = x - 16                  (signed)
   c0 = (xs >>> 5)              -1 to 127
   fx = (xs & 31)               0 to 31

and likewise ``r0`` and ``fy`` from y. The four surrounding cells and their weights, which add up
to 1,024, are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cell
     - Weight
   * - (r0, c0)
     - (32 - fy) * (32 - fx)
   * - (r0, c0 + 1)
     - (32 - fy) * fx
   * - (r0 + 1, c0)
     - fy * (32 - fx)
   * - (r0 + 1, c0 + 1)
     - fy * fx

A cell outside rows and columns 0 to 127 reads as 0.

Temperature and dose
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   T    = ((sum over the four cells of T_cell * weight) >> 10)          16 bits
   i    = (T >> 11)
   f    = (T & 2047)
   F    = tab[i] + (((tab[min(i + 1, 31)] - tab[i]) * f) >>> 11)    signed difference
   dose_out = min(((dose * F) >> 15), 0xFFFF)

``tab`` is DOSE_TABLE, with 0x8000 as 1.0. F always lies between two table entries, so it fits 16
bits. In readout mode ``dose_out`` is T.

Heat and deposit
~~~~~~~~~~~~~~~~

.. code-block:: text

   heat = min(((dose * HEAT_GAIN) >> 8), 0xFFFF)        from the nominal dose
   cell (y >> 5, x >> 5) = min(cell + heat, 0xFFFF)

The deposit cell is always inside the grid. It is the surrounding cell nearest the shot, row
``r0 + (fy >= 16)`` and column ``c0 + (fx >= 16)``. A shot deposits in readout mode too, so a
zero-dose shot reads the grid without changing it.

A shot's T reads the grid after the deposits of every earlier shot and before its own, however
close together the shots come and whichever word they share.

Diffusion step
~~~~~~~~~~~~~~

After a shot with ``last`` set, and after its own deposit, every cell advances from the old grid:

.. code-block:: text

   T' = clamp(T + (((N + S + E + W - (4 * T)) * K) >>> 8), 0, 0xFFFF)

N, S, E and W are the four neighbours, 0 outside the grid, and K is DIFFUSION[7:0] as it was when
the step started. The step is stable for K up to 64, and from release 1.1 the register holds no
larger K (see DIFFUSION below). The next shot sees the stepped grid.

Examples
~~~~~~~~

With cells (10, 20) = 1000, (10, 21) = 2000, (11, 20) = 3000 and (11, 21) = 4000, tab[0] = 0x8000,
tab[1] = 0x9000 and HEAT_GAIN = 0x0180, a shot at y = 344, x = 672 with dose 1000 has r0 = 10,
fy = 8, c0 = 20 and fx = 16. The weights are 384, 384, 128 and 128, T = 2000, F = 36768 and the
output dose is 1122. It deposits 1500 into cell (10, 21), and the same shot again reads T = 2562.

With tab[3] = 0x9000 and tab[4] = 0x8EDD, T = 7144 gives i = 3 and f = 1000. The product
-291 * 1000 shifted by 11 is -143, not -142, so F = 36721.

A single cell of 4096 with K = 16 steps to 3072 and gives 256 to each neighbour. A single cell of 1
steps to 0.


Registers
---------

Protocol
~~~~~~~~

The host raises reg_req with reg_write, reg_addr and reg_wdata stable and holds them until it
samples reg_ack high. reg_ack is high for exactly one ref_clk cycle. For a read, reg_rdata is valid
in that cycle. It is 0 in every other cycle, a write's acknowledge included. The host lowers
reg_req in the cycle after it sees reg_ack, and the port takes a new request only after reg_req
has been low for one cycle. Only one request is
outstanding at a time.

- Addresses 0x80 to 0xFF are in the reference domain. reg_ack rises at the edge after the one
  that first samples reg_req high, so a host that samples on the rising edge sees it at its
  second edge after that, 2 to 4 ref_clk cycles after the request. Latencies below are counted
  the same way, to the host's sampling edge.
- Addresses 0x00 to 0x7F are in the core domain. The request crosses to core_clk by a four-phase
  handshake with two-flop synchronizers each way, and is acknowledged after the core has done the
  access. This takes about 6 ref_clk cycles and at most 16, counted from reg_req rising, when the
  core is out of reset and no clear is waiting.
- A core-register request waits while the core is in reset or its clear after reset runs. A write
  of CTRL.CLEAR is acknowledged after the clear.
- Unmapped addresses read 0, ignore writes and are acknowledged.
- Bits that the map below does not name read 0 and ignore writes.

Map
~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x0000
     - [0] READOUT: the dose field carries T. [1] CLEAR: write 1 to clear the grid, reads 0
   * - 0x01
     - STATUS
     - RO
     -
     - [0] IDLE: buffer empty and no shot, step or clear in flight. [1] STEP_BUSY. [2] CLEAR_BUSY.
       [3] IN_READY, the value of shot_in_ready. [4] DOSE_CLAMPED: the dose of a shot was clamped
       to 0xFFFF outside readout mode, reset 0. A write of any value clears DOSE_CLAMPED and
       changes no other bit
   * - 0x02
     - HEAT_GAIN
     - RW
     - 0x0100
     - [15:0] heat per unit dose, 8.8 fixed point
   * - 0x03
     - DIFFUSION
     - RW
     - 0x0010
     - [7:0] K, at most 64. A write of a larger [7:0] sets 64, and a read returns the value held.
       A write during a step takes effect at the next step
   * - 0x04
     - STEP_CYCLES
     - RO
     - 0x0000
     - cycles of the last step, from the issue of the group's last shot to the first cycle in which
       the next shot may issue
   * - 0x05
     - MAX_LATENCY
     - RO
     - 0x0000
     - largest latency in core cycles from issue to output transfer since reset, saturates at
       0xFFFF. A write of any value clears it
   * - 0x20 to 0x3F
     - DOSE_TABLE[0..31]
     - RW
     - 0x8000
     - [15:0] dose factor at T = 2048 * i, 0x8000 is 1.0
   * - 0x80
     - PLL_CTRL
     - RW
     - 0x0000
     - [0] RESET: write 1 for a RESET pulse of 16 ref_clk cycles, reads 1 while it lasts. [1] LOCK,
       read only, synchronized to ref_clk. ref_rst_n clears the synchronizer, so LOCK reads 0 for
       up to two ref_clk cycles after that reset ends

A write of PLL_CTRL.RESET resets the core as well, because LOCK falls and LOCK low is a core
reset in functional mode. The PLL locks again by itself after the pulse. The host writes
PLL_CTRL.RESET only while it reads 0.

STATUS.DOSE_CLAMPED is set when the product of the section Temperature and dose exceeds 0xFFFF,
that is when ``(dose * F) >> 15`` is 0x10000 or more and the dose leaves as 0xFFFF by the clamp,
with CTRL.READOUT at 0. A dose that comes out as exactly 0xFFFF without the clamp does not set it
(dose 0xFFFF with F = 0x8000, or dose 0x8000 with F = 0xFFFF), and neither does a shot in readout
mode. In test mode the bit follows the undefined dose results.

We count the cycle in which a shot is issued from the buffer as its cycle 0. The clamp and
CTRL.READOUT are both taken in the shot's cycle 14, where READOUT picks the output field, and the
bit is set at the edge that ends that cycle. The same edge loads the shot into the output port
register, and the shot transfers at cycle 15 or later. The bit therefore reads 1 no later than the
cycle of the transfer. While shot_out_ready holds the shot back, the bit can read 1 before the shot
has left, and a STATUS write in that time clears it.

A write to STATUS clears DOSE_CLAMPED at the edge of its core access, as a write clears
MAX_LATENCY. A read whose core access falls in cycle 14 returns the value before the set.

Release 1.0 holds any value of DIFFUSION[7:0], and a step with K above 64 oscillates and
saturates the grid. Release 1.1 holds the register to 64 as the map states. Both read back what
the register holds, so a host can tell the releases apart by writing 65 and reading DIFFUSION.

Release 1.4 adds STATUS.DOSE_CLAMPED. Releases 1.0 to 1.3 read 0 in bit 4 and ignore writes to
STATUS. A host tells release 1.4 apart with a shot that clamps. After a core reset, which leaves
the grid at zero, it writes DOSE_TABLE[0] to 0xFFFF, sends one shot of dose 0xFFFF and reads
STATUS once the shot has left. With T = 0 the factor is 0xFFFF and the dose clamps, so release 1.4
reads 1 in bit 4 and earlier releases read 0. The table must be raised first. At the reset table
the same shot leaves as exactly 0xFFFF without a clamp and reads 0 in every release.


Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - Outcome
   * - core_rst_n, or LOCK low in func mode
     - The buffer is emptied and the pipelines flushed. Shots in flight are lost without output.
       Core registers return to their reset values, and STEP_CYCLES, MAX_LATENCY and
       STATUS.DOSE_CLAMPED to 0. A running step or clear is abandoned. After release the grid is
       cleared (256 core cycles, 512 in the two-bank grade). shot_in_ready rises 265 core cycles
       after the release (521 in the two-bank grade).
       shot_out_valid is low from the reset on, and shot_in_ready stays low until the clear has
       finished. Core-register requests wait until then. The reference domain and the PLL are
       untouched.
   * - ref_rst_n
     - The register port and PLL_CTRL return to reset. A reference-domain access in progress is
       dropped without acknowledge. A core-register write in progress happens completely or not at
       all, and is not acknowledged. No request is acknowledged during the reset. After release the
       port takes no new core-register request until the crossing's acknowledge has returned low.
       The core, the grid and the shot streams are untouched. A RESET pulse already running may end
       early, and the PLL then locks again as after any pulse. A PLL_CTRL.RESET write cut in its
       acknowledge cycle may already have started a pulse.

An access in the first cycle after a reset ends is legal. A register request raised then is taken
once the port's synchronized reset has released and is acknowledged as usual. A shot offered in the
first core cycle after core_rst_n rises waits for shot_in_ready, which rises after the clear.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Several shots, back to back, depositing into one word or one cell
     - Every deposit is added, with saturation, in shot order. Each shot reads after all earlier
       deposits and before its own. No deposit is lost.
   * - DOSE_TABLE, HEAT_GAIN or CTRL.READOUT written while shots are in flight
     - Each shot in flight uses the old or the new value of the written register (order free).
       Shots issued after the acknowledge use the new value. The host writes these at STATUS.IDLE
       when it needs an exact boundary.
   * - CTRL.CLEAR written during shot traffic
     - Issue stops before the next shot. Shots already issued complete on the old grid and leave
       normally. Any step that is running, or owed to a last shot already issued, finishes. Then the
       grid is cleared and the write acknowledged, and issue resumes. Shots still in the buffer, and
       shots taken during the clear, see the cleared grid. shot_in_ready stays high while the buffer
       has room.
   * - A STATUS write and a shot that sets DOSE_CLAMPED
     - The bit is 1 after a write whose core access falls in the shot's cycle 14 or earlier, since
       a set and a clear in one core cycle leave it set, and 0 after a write in cycle 15 or later,
       even if the shot has not yet left. Seen from the host, a write in flight across that cycle
       leaves 0 or 1 (order free).
   * - A MAX_LATENCY write and a shot's transfer
     - A shot that transfers while the write is in flight may or may not count in the value after
       the write (order free).
   * - A register access during a step
     - Core registers are served at once. STATUS reads STEP_BUSY = 1. A DIFFUSION write takes effect
       at the next step. A CTRL.CLEAR write waits for the step to end, then clears.
   * - A core-register access while the core is in reset
     - It waits without acknowledge. After the reset and the clear it completes, so a write lands
       on the reset values and a read returns values after reset. A read whose core access was done
       just before the reset may be acknowledged after it, with the value that it read.
   * - PLL_CTRL.RESET written, then at once a core-register write
     - PLL_CTRL is acknowledged. The pulse and LOCK low reset the core, so the core write waits.
       After the pulse, relock, reset release and the clear, the write completes and is
       acknowledged, about 100 ref_clk cycles after the first request with the PLL's behavioural
       model, which locks 20 reference cycles after the pulse. The written register holds
       the new value, all other core registers their reset values, and the grid is zero.
   * - ref_rst_n during a core-register write
     - The write happens completely or not at all and is not acknowledged. The host reads the
       register back to learn which.
   * - A shot offered while the buffer is full, or during a step or clear
     - The buffer takes shots while it has room. Issue waits for the step or clear.


Partition ports
---------------

``rhc_stripe`` holds columns 32s to 32s + 31 for stripe s. Every input goes into a flop and every
output comes from one. Cycle E below is the edge at which the command register takes cmd_valid.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core_clk in func, scan_clk in shift
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - cmd_valid
     - in
     - 1
     - a shot for this partition, never two within 2 cycles, and with two banks none within 3
       cycles of a straddling one
   * - cmd_row
     - in
     - 8
     - r0, signed, -1 to 127
   * - cmd_fy
     - in
     - 5
     - fy
   * - cmd_col
     - in
     - 6
     - stripe-local c0, signed, -1 to 31 (the top sends c0 - 32s)
   * - cmd_fx
     - in
     - 5
     - fx
   * - cmd_heat
     - in
     - 16
     - the shot's heat, deposited only when the deposit column is local 0 to 31
   * - sum_valid
     - out
     - 1
     - the partial of the command taken at E, at E + 5
   * - sum_value
     - out
     - 26
     - sum over this partition's in-grid cells of T_cell * weight, 0 when sum_valid is 0
   * - step_start
     - in
     - 1
     - one-cycle pulse, start a step, all partitions on the same cycle
   * - step_clear
     - in
     - 1
     - one-cycle pulse, zero every bank in 256 cycles (512 with two banks)
   * - step_done
     - out
     - 1
     - one-cycle pulse after the last write of a step or clear
   * - edge_lo_out_valid, edge_lo_out_data
     - out
     - 1, 16
     - old cell (row, local column 0), once per row, to the lower stripe
   * - edge_hi_out_valid, edge_hi_out_data
     - out
     - 1, 16
     - old cell (row, local column 31), once per row, to the higher stripe
   * - edge_lo_in_valid, edge_lo_in_data
     - in
     - 1, 16
     - old cell (row, column -1) from the lower stripe, zeros for stripe 0
   * - edge_hi_in_valid, edge_hi_in_data
     - in
     - 1, 16
     - old cell (row, column 32) from the higher stripe, zeros for stripe 3
   * - cfg_diffusion
     - in
     - 8
     - K, taken at step_start
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - scan chains, scan_out tied 0 in the RTL
   * - scan_en, test_mode
     - in
     - 1, 1
     - clock gate test enable, macros disabled in test mode

- A command reads its banks at E + 1 and returns its partial at E + 5. Its deposit is written from
  E + 5 on, in the first cycle in which its bank is not read. With two banks a straddling command
  (its two columns in two words) reads both banks again at E + 2 and still returns its partial at
  E + 5.
- The partial and the deposit follow the rules of the section Arithmetic. A command whose deposit
  column lies in the neighbour adds no heat here.
- After step_start the partition sweeps rows 0 to 128, with edge cells leaving once per row. Its
  edge inputs arrive 6 cycles after the neighbour's capture of that cell, through the top's four
  relay registers. step_done follows the last write of row 127.
- rst_n low idles the pipeline, the pending deposits and the sequencer. It does not clear the grid.
  The top issues step_clear after every core reset.
