`include "rhc_pll_ratio.svh"

module rhc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rhc_pkg::*;
  import rhc_tb_reference::*;

  // PLL RATIO
  // The dividers that the design is built with. The core clock's period is the reference
  // period times OUT_DIV / FB_DIV.
  localparam int FB_DIV = `RHC_PLL_FB_DIV;
  localparam int OUT_DIV = `RHC_PLL_OUT_DIV;

  // The requirement's core clock is 137.5 MHz from the 25 MHz reference. The ratio is held as a
  // figure of its own, so that a header with other dividers fails.
  localparam real REQUIRED_CORE_RATIO = 5.5;
  localparam real CLOCK_TOLERANCE = 0.01;

  // REGISTER MAP
  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] HEAT_GAIN_ADDRESS = 8'h02;
  localparam logic [7:0] DIFFUSION_ADDRESS = 8'h03;
  localparam logic [7:0] STEP_CYCLES_ADDRESS = 8'h04;
  localparam logic [7:0] MAX_LATENCY_ADDRESS = 8'h05;
  localparam logic [7:0] DOSE_TABLE_ADDRESS = 8'h20;
  localparam logic [7:0] PLL_CTRL_ADDRESS = 8'h80;

  localparam logic [15:0] CTRL_READOUT = 16'h0001;
  localparam logic [15:0] CTRL_CLEAR = 16'h0002;
  localparam logic [15:0] STATUS_IDLE = 16'h0001;
  localparam logic [15:0] STATUS_STEP_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_IN_READY = 16'h0008;
  localparam logic [15:0] STATUS_DOSE_CLAMPED = 16'h0010;
  localparam logic [15:0] PLL_RESET = 16'h0001;
  localparam logic [15:0] PLL_LOCK = 16'h0002;

  // LIMITS
  localparam int STEP_LIMIT = 1100 * 4 / STENCIL_CELLS;
  localparam int LATENCY_LIMIT = 16;
  localparam int GROUP_SHOTS = 4096;
  localparam int BUFFER_SHOTS = 1024;
  localparam int READY_LOW_LIMIT = 2;    // cycles in a row while the buffer has room
  localparam int REGISTER_TIMEOUT = 1000;  // ref cycles; a relock and a clear take about 100
  localparam int DRAIN_TIMEOUT = 20000;    // ref cycles
  localparam int PLL_RELOCK_CYCLES = 20;
  localparam int PLL_PULSE_CYCLES = 16;
  localparam int FAILURES_SHOWN = 40;
  localparam int REFERENCE_ACK_MIN = 2;  // ref cycles after reg_req is first sampled
  localparam int REFERENCE_ACK_MAX = 4;
  localparam int CORE_ACK_MAX = 16;      // ref cycles from reg_req rising
  localparam real CORE_PERIOD_BOUND = 20.0;  // ns; a shorter period_ns is the core clock's
  localparam real FORWARD_SKEW_LIMIT = 0.5;  // ns between the edges of the two forwarded clocks

  // BANK SETTING
  // A clear writes every word of a bank in one cycle each. A straddling shot holds its partitions
  // for three cycles at two banks, where it reads two words from each bank, and for two at four,
  // where its words lie in four banks. The rate floor of a run of them keeps 10 milli below.
  localparam int CLEAR_LENGTH = (GRID_ROWS / BANKS) * (STRIPE_COLUMNS / 4);
  localparam int CLEAR_SETTLE_LIMIT = 16;  // core cycles around the clear, from the reset's release to shot_in_ready
  localparam int STRADDLE_HOLD = (BANKS == 2) ? 3 : 2;
  localparam int STRADDLE_RATE_FLOOR = 1000 / STRADDLE_HOLD - 10;

  // PORTS
  logic ref_clk;
  logic core_rst_n;
  logic ref_rst_n;
  logic shot_in_valid;
  logic shot_in_ready;
  logic [63:0] shot_in_data;
  logic shot_out_valid;
  logic shot_out_ready;
  logic [63:0] shot_out_data;
  logic core_clk_out;
  logic core_clk_out_in;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  rhc_top dut (
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .shot_in_valid  (shot_in_valid),
    .shot_in_ready  (shot_in_ready),
    .shot_in_data   (shot_in_data),
    .shot_out_valid (shot_out_valid),
    .shot_out_ready (shot_out_ready),
    .shot_out_data  (shot_out_data),
    .core_clk_out   (core_clk_out),
    .core_clk_out_in (core_clk_out_in),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The core clock is seen only at its ports. The shot source on the west edge runs on
  // core_clk_out_in and the sink in the notch on core_clk_out.
  logic core_clk;
  logic west_clk;
  assign core_clk = core_clk_out;
  assign west_clk = core_clk_out_in;

  // RUN SETTINGS
  string test_name;
  real ref_period;
  real core_period;
  int unsigned seed;
  longint unsigned random_state;
  longint unsigned gap_state;
  longint unsigned stall_state;
  int failures;
  longint core_cycle;
  reference_model reference;

  // FAILURE REPORTS
  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("BENCH FAIL at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // RANDOM NUMBERS
  // Bench-owned xorshift generators keep both simulators on the same stimulus for a seed.
  // Input gaps and output stalls draw from generators of their own, so that timing differences
  // never change the shots, and the order in which a simulator runs the source and the sink at
  // one edge never changes the handshakes.
  function automatic longint unsigned xorshift(longint unsigned state);
    state ^= (state << 13);
    state ^= (state >> 7);
    state ^= (state << 17);
    return state;
  endfunction

  function automatic int unsigned random_word();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  function automatic bit gap_percent(int percent);
    gap_state = xorshift(gap_state);
    return gap_state[63:32] % 100 < percent;
  endfunction

  function automatic bit stall_percent(int percent);
    stall_state = xorshift(stall_state);
    return stall_state[63:32] % 100 < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // SHOT WORDS
  int shot_serial;

  function automatic logic [63:0] make_shot(bit last, int x, int y, int dose);
    logic [63:0] word;

    word[63] = last;
    word[62:51] = 12'(y);
    word[50:39] = 12'(x);
    word[38:23] = 16'(dose);
    word[22:0] = 23'(shot_serial);
    shot_serial++;
    return word;
  endfunction

  // Position of the centre of a cell, where the temperature is the cell itself
  function automatic int cell_centre(int index);
    return index * 32 + 16;
  endfunction

  // Position with a given c0 (or r0) and fraction
  function automatic int position(int anchor, int fraction);
    return anchor * 32 + fraction + 16;
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("last %0d y %0d.%0d x %0d.%0d dose 0x%04h attr 0x%06h", word[63], word[62:56], word[55:51],
                     word[50:44], word[43:39], word[38:23], word[22:0]);
  endfunction

  // CORE-SIDE STATE
  logic [63:0] send_queue [$];       // shots the bench still has to offer
  logic [63:0] flight_queue [$];     // shots accepted and not yet delivered
  bit offer_open;                    // shot_in_data holds an offered shot
  int input_gap_percent;
  int output_stall_percent;
  longint shots_accepted;
  longint shots_delivered;
  longint first_input_cycle;
  longint last_input_cycle;          // west cycle of the last input transfer
  longint last_output_cycle;
  bit previous_was_last;
  longint step_gaps [$];             // output gap across each step
  logic [63:0] case_expected [$];    // outputs of a model-made case
  longint input_transfers_window;
  longint output_transfers_window;

  // Output handshake history for the stability rule
  bit stability_armed;
  bit previous_out_valid;
  bit previous_out_ready;
  logic [63:0] previous_out_data;

  // Ready after a core reset
  bit release_watch;
  int release_low_cycles;
  bit ready_since_release;
  bit accepted_at_release;
  int ready_low_run;                 // cycles in a row with shot_in_ready low while the buffer has room
  bit release_timed;                 // the core reset came from core_rst_n, so its clear starts at once
  int release_shortest;
  int release_longest;
  longint ready_long_drops;

  // Clear command ordering
  bit clear_pending;
  longint clear_applied_at;          // first shot that saw the cleared grid

  // Output held at the port, and the expected word of the shot that waits there
  bit output_held;
  bit held_settled;
  logic [63:0] held_expected;

  // Output held to a chosen cycle or number of transfers
  longint ready_from_cycle;          // first core cycle in which shot_out_ready may be high
  longint delivery_limit;            // shot_out_ready falls once this many shots have left
  longint valid_rise_cycle;          // last core cycle in which shot_out_valid rose

  // Output words kept for a test's own checks
  bit capture_outputs;
  logic [63:0] captured_outputs [$];

  // A READOUT write against one shot in flight, which may leave with either field
  bit readout_either;
  bit readout_taken;                 // the shot left with its temperature

  // Offers wait for this west cycle
  longint offer_from_cycle;

  // Output cycle of one marked shot
  longint mark_index;
  longint mark_cycle;

  bit core_watch;                    // set once the first core reset has acted

  // Test mode
  bit test_mode_traffic;             // outputs are counted, not judged
  longint test_mode_outputs;

  // Core clock period and stops
  realtime last_core_edge;
  realtime shortest_core_period;
  realtime longest_core_gap;

  // Edges of both forwarded clocks
  longint west_cycle;
  realtime last_west_edge;
  realtime shortest_west_period;
  realtime last_core_fall;
  realtime last_west_fall;

  // Phase of the PLL clock, measured while the core runs on it
  longint functional_edges;
  realtime functional_first_edge;
  realtime functional_last_edge;

  // OUTPUT CHECK
  function automatic void deliver(logic [63:0] actual);
    logic [63:0] shot;
    logic [63:0] expected;
    logic [63:0] case_word;
    logic [63:0] temperature_word;
    bit clamped_before;

    if (flight_queue.size() == 0) begin
      fail($sformatf("output with no shot in flight: %s", describe(actual)));
      return;
    end
    shot = flight_queue.pop_front();

    // Test mode disables the macros, so the words that leave then are not judged
    if (test_mode_traffic) begin
      if (!reference.readout) begin
        reference.clamp_unknown = 1'b1;
      end
      last_output_cycle = core_cycle;
      shots_delivered++;
      test_mode_outputs++;
      return;
    end

    // Shots issued after a clear command wait out the clear, so the first
    // output after such a gap is the first one that sees the cleared grid.
    if (clear_pending && shots_delivered > 0 && core_cycle - last_output_cycle >= CLEAR_LENGTH) begin
      reference.clear();
      clear_pending = 1'b0;
      clear_applied_at = shots_delivered;
    end

    if (previous_was_last && shots_delivered > 0) begin
      step_gaps.push_back(core_cycle - last_output_cycle);
    end
    previous_was_last = shot[63];

    // A shot held at the port has passed its dose stage, so the reference took it there
    if (held_settled) begin
      expected = held_expected;
      held_settled = 1'b0;
    end else if (readout_either) begin
      // The reference holds READOUT at 0, so a shot that took the new READOUT gets its
      // temperature word and leaves the reference's bit as it was.
      temperature_word = {shot[63:39], 16'(reference.temperature(int'(shot[50:39]), int'(shot[62:51]))), shot[22:0]};
      clamped_before = reference.dose_clamped;
      expected = reference.shot(shot);
      readout_taken = (actual === temperature_word);
      if (readout_taken) begin
        expected = temperature_word;
        reference.dose_clamped = clamped_before;
      end
    end else begin
      expected = reference.shot(shot);
    end

    // A model-made case gives a second expected word
    if (case_expected.size() > 0) begin
      case_word = case_expected.pop_front();
      if (expected !== case_word) begin
        fail($sformatf("shot %0d (%s): the bench's reference gives 0x%016h, the case file 0x%016h", shots_delivered,
                       describe(shot), expected, case_word));
      end
      if (actual !== case_word) begin
        fail($sformatf("shot %0d (%s): case file expects 0x%016h, got 0x%016h", shots_delivered, describe(shot),
                       case_word, actual));
      end
    end

    if (actual !== expected) begin
      fail($sformatf("shot %0d (%s): expected 0x%016h (dose field 0x%04h), got 0x%016h (%s)", shots_delivered,
                     describe(shot), expected, expected[38:23], actual, describe(actual)));
    end

    if (capture_outputs) begin
      captured_outputs.push_back(actual);
    end
    if (shots_delivered == mark_index) begin
      mark_cycle = core_cycle;
    end
    last_output_cycle = core_cycle;
    shots_delivered++;
  endfunction

  // FORWARDED CLOCKS
  // Each edge of the notch clock is compared half a cycle later with the last edge of the west
  // clock, so that the order in which a simulator takes events of one time plays no part.
  always @(negedge core_clk) begin
    last_core_fall = $realtime;
    if (core_watch && (last_core_edge - last_west_edge > FORWARD_SKEW_LIMIT ||
                       last_west_edge - last_core_edge > FORWARD_SKEW_LIMIT)) begin
      fail($sformatf("core_clk_out rose at %0.3f ns, core_clk_out_in at %0.3f ns", last_core_edge,
                     last_west_edge));
    end
  end

  always @(negedge west_clk) begin
    last_west_fall = $realtime;
  end

  // SHOT SOURCE
  always @(posedge west_clk) begin
    bit accepted;

    west_cycle++;
    accepted = 1'b0;
    if ($realtime - last_west_edge < shortest_west_period) begin
      shortest_west_period = $realtime - last_west_edge;
    end
    last_west_edge = $realtime;

    // Outputs are judged once the first reset has acted
    if (core_watch) begin
      if ($isunknown(shot_in_ready)) begin
        fail("shot_in_ready unknown");
      end else if (!core_rst_n) begin
        if (shot_in_ready !== 1'b0) begin
          fail("shot_in_ready high while core_rst_n is low");
        end
      end else begin
        // Input transfer
        if (shot_in_valid && shot_in_ready === 1'b1) begin
          flight_queue.push_back(shot_in_data);
          if (shots_accepted == 0) begin
            first_input_cycle = west_cycle;
          end
          last_input_cycle = west_cycle;
          shots_accepted++;
          input_transfers_window++;
          accepted = 1'b1;
          offer_open = 1'b0;
        end

        // Ready held low through the clear after a reset
        if (release_watch) begin
          if (shot_in_ready === 1'b1) begin
            release_watch = 1'b0;
            ready_since_release = 1'b1;
            if (release_low_cycles < CLEAR_LENGTH) begin
              fail($sformatf("shot_in_ready rose %0d cycles after reset, before a %0d-cycle clear could finish",
                             release_low_cycles, CLEAR_LENGTH));
            end else if (release_timed && release_low_cycles > CLEAR_LENGTH + CLEAR_SETTLE_LIMIT) begin
              fail($sformatf("shot_in_ready rose %0d cycles after the core reset, later than a %0d-cycle clear",
                             release_low_cycles, CLEAR_LENGTH));
            end
            if (release_timed) begin
              release_shortest = (release_low_cycles < release_shortest) ? release_low_cycles : release_shortest;
              release_longest = (release_low_cycles > release_longest) ? release_low_cycles : release_longest;
            end
            accepted_at_release = accepted;
          end else begin
            release_low_cycles++;
          end
        end

        // While the buffer has room, ready falls for at most two cycles in a row, when a buffer
        // write waits for a read of the same macro
        if (!release_watch && shot_in_ready !== 1'b1 && flight_queue.size() < BUFFER_SHOTS - 2) begin
          ready_low_run++;
        end else begin
          ready_low_run = 0;
        end
        if (ready_low_run > READY_LOW_LIMIT) begin
          ready_long_drops++;
          if (ready_long_drops <= 3) begin
            fail($sformatf("shot_in_ready low for %0d cycles in a row with only %0d shots taken and not delivered",
                           ready_low_run, flight_queue.size()));
          end
        end
      end
    end

    // Next offer; an offered shot is held until it is taken
    if (!offer_open) begin
      if (send_queue.size() > 0 && west_cycle >= offer_from_cycle && !gap_percent(input_gap_percent)) begin
        shot_in_data <= send_queue.pop_front();
        shot_in_valid <= 1'b1;
        offer_open = 1'b1;
      end else begin
        shot_in_valid <= 1'b0;
      end
    end
  end

  // SHOT SINK
  // The notch clock's period and stops, and the phase of the PLL clock while the core runs on it,
  // are measured here too.
  always @(posedge core_clk) begin
    core_cycle++;

    if (test_mode === 1'b0) begin
      if (functional_edges == 0) begin
        functional_first_edge = $realtime;
      end
      functional_last_edge = $realtime;
      functional_edges++;
    end

    if ($realtime - last_core_edge < shortest_core_period) begin
      shortest_core_period = $realtime - last_core_edge;
    end
    if (last_core_edge > 0 && $realtime - last_core_edge > longest_core_gap) begin
      longest_core_gap = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;

    if (core_watch && (last_core_fall - last_west_fall > FORWARD_SKEW_LIMIT ||
                       last_west_fall - last_core_fall > FORWARD_SKEW_LIMIT)) begin
      fail($sformatf("core_clk_out fell at %0.3f ns, core_clk_out_in at %0.3f ns", last_core_fall,
                     last_west_fall));
    end

    if (core_watch) begin
      if ($isunknown(shot_out_valid)) begin
        fail("shot_out_valid unknown");
      end else if (!core_rst_n) begin
        if (shot_out_valid !== 1'b0) begin
          fail("shot_out_valid high while core_rst_n is low");
        end
        stability_armed = 1'b0;
      end else begin
        if (shot_out_valid === 1'b1 && !test_mode_traffic && $isunknown(shot_out_data)) begin
          fail($sformatf("shot_out_data unknown while valid: %h", shot_out_data));
        end
        if (stability_armed && previous_out_valid && !previous_out_ready) begin
          if (shot_out_valid !== 1'b1) begin
            fail("shot_out_valid fell without a transfer");
          end else if (shot_out_data !== previous_out_data) begin
            fail($sformatf("shot_out_data changed while not ready: 0x%016h to 0x%016h", previous_out_data,
                           shot_out_data));
          end
        end
        if (shot_out_valid === 1'b1 && !previous_out_valid) begin
          valid_rise_cycle = core_cycle;
        end
        if (shot_out_valid === 1'b1 && shot_out_ready) begin
          deliver(shot_out_data);
          output_transfers_window++;
        end
        previous_out_valid = (shot_out_valid === 1'b1);
        previous_out_ready = shot_out_ready;
        previous_out_data = shot_out_data;
        stability_armed = 1'b1;
      end
    end

    if (output_held || core_cycle + 1 < ready_from_cycle || shots_delivered >= delivery_limit) begin
      shot_out_ready <= 1'b0;
    end else begin
      shot_out_ready <= !stall_percent(output_stall_percent);
    end
  end

  // REGISTER PORT MONITOR
  bit previous_ack;
  bit ref_watch;  // set once the first reference reset has been released

  bit ref_reset_seen;  // ref_rst_n was low at the previous edge as well

  // From a random start the reset acts at the first edge it meets, so the check waits one edge.
  always @(posedge ref_clk) begin
    if (ref_rst_n === 1'b0 && ref_reset_seen && reg_ack !== 1'b0) begin
      fail("reg_ack while ref_rst_n is low");
    end
    ref_reset_seen = (ref_rst_n === 1'b0);
    if (ref_watch) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
        fail("reg_ack without a request");
      end
      if (reg_ack === 1'b1 && previous_ack) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack === 1'b0 && reg_rdata !== 16'h0000) begin
        fail($sformatf("reg_rdata 0x%04h outside reg_ack", reg_rdata));
      end
    end
    previous_ack = (reg_ack === 1'b1);
  end

  // REGISTER ACCESS
  // The host drives and samples on the falling edge, which gives the timing of a host on
  // the rising edge without depending on how a simulator orders processes at that edge.
  int access_cycles;  // ref cycles from the request to the acknowledge
  bit after_ref_reset;  // the next access follows a reference reset

  task automatic start_request(input bit write, input logic [7:0] address, input logic [15:0] data);
    @(negedge ref_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_cycles = 0;
  endtask

  // One ref cycle of an open request; true once reg_ack is seen
  task automatic request_cycle(output bit acknowledged, output logic [15:0] value);
    @(negedge ref_clk);
    access_cycles++;
    acknowledged = (reg_ack === 1'b1);
    value = reg_rdata;
  endtask

  // The request falls in the cycle after the acknowledge
  task automatic end_request();
    @(negedge ref_clk);
    reg_req = 1'b0;
  endtask

  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] value, output bit acknowledged);
    logic [15:0] sampled;
    bit timed;

    // Access times hold with the core out of reset, no clear waiting and the port out of reset
    timed = !release_watch && !clear_pending && !(write && address == CTRL_ADDRESS && data[1]) &&
            !after_ref_reset && !test_mode;
    after_ref_reset = 1'b0;

    start_request(write, address, data);
    acknowledged = 1'b0;
    value = 16'h0000;
    while (!acknowledged && access_cycles < REGISTER_TIMEOUT) begin
      request_cycle(acknowledged, sampled);
      if (acknowledged) begin
        value = sampled;
      end
    end
    end_request();
    if (!acknowledged) begin
      fail($sformatf("no reg_ack for a %s of 0x%02h within %0d ref cycles", access_kind(write), address,
                     REGISTER_TIMEOUT));
      return;
    end

    // access_cycles also counts the cycles from the edge that first samples reg_req to the edge
    // at which a host on the rising edge samples reg_ack
    if (timed && address >= 8'h80 && (access_cycles < REFERENCE_ACK_MIN || access_cycles > REFERENCE_ACK_MAX)) begin
      fail($sformatf("%s of 0x%02h acknowledged %0d ref cycles after reg_req was first sampled, outside %0d to %0d",
                     access_kind(write), address, access_cycles, REFERENCE_ACK_MIN, REFERENCE_ACK_MAX));
    end
    if (timed && !release_watch && address < 8'h80 && access_cycles > CORE_ACK_MAX) begin
      fail($sformatf("%s of core register 0x%02h took %0d ref cycles, more than %0d", access_kind(write), address,
                     access_cycles, CORE_ACK_MAX));
    end
  endtask

  // Writes also move the reference model's copy of the core registers
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    bit acknowledged;

    if (address == CTRL_ADDRESS && data[1]) begin
      clear_pending = 1'b1;
    end
    register_access(1'b1, address, data, ignored, acknowledged);
    if (!acknowledged) begin
      return;
    end
    note_register_write(address, data);
  endtask

  function automatic void note_register_write(logic [7:0] address, logic [15:0] data);
    if (address == CTRL_ADDRESS) begin
      reference.readout = data[0];
      if (data[1] && clear_pending) begin
        // No break in the output yet, so every shot delivered so far came before the clear
        if (shots_delivered > 0 && core_cycle - last_output_cycle < CLEAR_LENGTH - LATENCY_LIMIT) begin
          fail($sformatf("CLEAR acknowledged %0d cycles after the last output, too soon for a clear",
                         core_cycle - last_output_cycle));
        end
        reference.clear();
        clear_pending = 1'b0;
        clear_applied_at = shots_delivered;
      end
    end else if (address == STATUS_ADDRESS) begin
      reference.dose_clamped = 1'b0;
      reference.clamp_unknown = 1'b0;
    end else if (address == HEAT_GAIN_ADDRESS) begin
      reference.heat_gain = int'(data);
    end else if (address == DIFFUSION_ADDRESS) begin
      reference.diffusion = reference.held_diffusion(int'(data));
    end else if (address >= DOSE_TABLE_ADDRESS && address < DOSE_TABLE_ADDRESS + TABLE_ENTRIES) begin
      reference.dose_table[address - DOSE_TABLE_ADDRESS] = int'(data);
    end
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    bit acknowledged;

    register_access(1'b0, address, 16'h0000, value, acknowledged);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                input string label);
    logic [15:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h (mask 0x%04h)", label, address, value,
                     expected, mask));
    end
  endtask

  // DOSE_CLAMPED AS THE REFERENCE HOLDS IT
  // A shot in flight can set the bit before it leaves, so with shots in flight only a set bit is
  // known. Test-mode shots outside readout leave it unknown until a STATUS write or a reset.
  function automatic bit clamped_known();
    return !reference.clamp_unknown && (reference.dose_clamped || flight_queue.size() == 0);
  endfunction

  function automatic logic [15:0] status_flags(logic [15:0] bits);
    return bits | (reference.dose_clamped ? STATUS_DOSE_CLAMPED : 16'h0000);
  endfunction

  function automatic logic [15:0] status_mask(logic [15:0] bits);
    return bits | (clamped_known() ? STATUS_DOSE_CLAMPED : 16'h0000);
  endfunction

  function automatic void compare_clamped(logic [15:0] status, string label);
    if (clamped_known() && status[4] !== reference.dose_clamped) begin
      fail($sformatf("%s: STATUS 0x%04h, DOSE_CLAMPED expected %0d", label, status, reference.dose_clamped));
    end
  endfunction

  // WAITS
  task automatic wait_ref_cycles(int count);
    repeat (count) @(posedge ref_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every queued shot offered, taken and delivered
  task automatic drain(input string label);
    int waited;

    waited = 0;
    while ((send_queue.size() > 0 || offer_open || flight_queue.size() > 0) && waited < DRAIN_TIMEOUT) begin
      @(posedge ref_clk);
      waited++;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      fail($sformatf("%s: traffic did not drain, %0d to send, %0d in flight", label, send_queue.size(),
                     flight_queue.size()));
      send_queue.delete();
    end
  endtask

  task automatic wait_idle(input string label);
    logic [15:0] status;
    int polls;

    drain(label);
    polls = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.IDLE never set (STATUS 0x%04h)", label, status));
    end
    compare_clamped(status, label);
  endtask

  task automatic wait_status(input logic [15:0] bits, input logic [15:0] value, input string label);
    logic [15:0] status;
    int polls;

    polls = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      polls++;
    end while ((status & bits) != value && polls < 400);
    if ((status & bits) != value) begin
      fail($sformatf("%s: STATUS 0x%04h never matched 0x%04h under mask 0x%04h", label, status, value, bits));
    end
    compare_clamped(status, label);
  endtask

  task automatic wait_in_ready(input string label);
    int waited;

    waited = 0;
    while (shot_in_ready !== 1'b1 && waited < 2000) begin
      @(posedge ref_clk);
      waited++;
    end
    if (shot_in_ready !== 1'b1) begin
      fail($sformatf("%s: shot_in_ready never rose", label));
    end
  endtask

  // Reads the registers that bound latency and step time
  task automatic check_latency(input string label);
    logic [15:0] latency;

    read_register(MAX_LATENCY_ADDRESS, latency);
    if (latency == 0 || latency > LATENCY_LIMIT) begin
      fail($sformatf("%s: MAX_LATENCY %0d outside 1 to %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  task automatic check_step_cycles(input string label, output int cycles);
    logic [15:0] value;

    read_register(STEP_CYCLES_ADDRESS, value);
    cycles = int'(value);
    if (cycles == 0 || cycles > STEP_LIMIT) begin
      fail($sformatf("%s: STEP_CYCLES %0d outside 1 to %0d", label, cycles, STEP_LIMIT));
    end
  endtask

  // REGISTER SET-UP
  task automatic write_table(input int values [TABLE_ENTRIES]);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      write_register(DOSE_TABLE_ADDRESS + 8'(index), 16'(values[index]));
    end
  endtask

  // Rising factor curve with noise, 0.5 to about 1.5
  task automatic write_rising_table();
    int values [TABLE_ENTRIES];

    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      values[index] = 16'h4000 + index * 16'h0400 + random_range(0, 16'h03FF);
    end
    write_table(values);
  endtask

  task automatic write_random_table();
    int values [TABLE_ENTRIES];

    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      values[index] = random_range(0, 16'hFFFF);
    end
    write_table(values);
  endtask

  // SHOT PATTERNS
  function automatic void queue_shot(bit last, int x, int y, int dose);
    send_queue.push_back(make_shot(last, x, y, dose));
  endfunction

  // Shot n in stripe (n & 3) at a uniformly random place within the stripe
  function automatic void queue_workload_group();
    int stripe;

    for (int number = 0; number < GROUP_SHOTS; number++) begin
      stripe = (number & 3);
      queue_shot(number == GROUP_SHOTS - 1, stripe * STRIPE_COLUMNS * 32 + random_range(0, STRIPE_COLUMNS * 32 - 1),
                 random_range(0, GRID_ROWS * 32 - 1), random_range(0, 16'hFFFF));
    end
  endfunction

  // Anywhere on the grid, with some shots bunched around one spot to reuse cells
  function automatic void queue_random_group(int count);
    int spot_x;
    int spot_y;

    spot_x = random_range(0, GRID_COLUMNS * 32 - 1);
    spot_y = random_range(0, GRID_ROWS * 32 - 1);
    for (int number = 0; number < count; number++) begin
      if (random_percent(30)) begin
        queue_shot(number == count - 1, (spot_x + random_range(-80, 80)) & 12'hFFF,
                   (spot_y + random_range(-80, 80)) & 12'hFFF, random_range(0, 16'hFFFF));
      end else begin
        queue_shot(number == count - 1, random_range(0, 4095), random_range(0, 4095), random_range(0, 16'hFFFF));
      end
    end
  endfunction

  // Zero-dose readout shot at a cell centre: no deposit, the dose field carries the cell
  function automatic void queue_readout(int row, int column);
    queue_shot(1'b0, cell_centre(column), cell_centre(row), 0);
  endfunction

  // TESTS
  // Waits until a number of shots has been delivered
  task automatic wait_delivered(input longint count, input string label);
    int waited;

    waited = 0;
    while (shots_delivered < count && waited < DRAIN_TIMEOUT) begin
      @(posedge ref_clk);
      waited++;
    end
    if (shots_delivered < count) begin
      fail($sformatf("%s: only %0d of %0d shots delivered", label, shots_delivered, count));
    end
  endtask

  // Position with r0 (or c0) at an anchor from -1 to 127 and a random fraction
  function automatic int random_position(int anchor);
    if (anchor < 0) begin
      return random_range(0, 15);
    end
    if (anchor >= 127) begin
      return random_range(4080, 4095);
    end
    return position(anchor, random_range(0, 31));
  endfunction

  // Random shots over a block of cells
  function automatic void queue_region(int count, int row_low, int row_high, int column_low, int column_high,
                                       int dose_low, int dose_high, bit last_at_end);
    for (int number = 0; number < count; number++) begin
      queue_shot(last_at_end && number == count - 1, random_range(column_low * 32, column_high * 32 + 31),
                 random_range(row_low * 32, row_high * 32 + 31), random_range(dose_low, dose_high));
    end
  endfunction

  function automatic void queue_region_readout(int row_low, int row_high, int column_low, int column_high);
    for (int row = row_low; row <= row_high; row++) begin
      for (int column = column_low; column <= column_high; column++) begin
        queue_readout(row, column);
      end
    end
  endfunction

  // Ends a group with a zero-dose last shot so that a step follows
  function automatic void queue_step();
    queue_shot(1'b1, cell_centre(64), cell_centre(64), 0);
  endfunction

  task automatic set_readout(input bit enable);
    wait_idle("readout mode change");
    write_register(CTRL_ADDRESS, enable ? CTRL_READOUT : 16'h0000);
  endtask

  // Bench state from the fall of core_rst_n. Shots in flight are lost, the model starts again
  // from reset values and a cleared grid, and shot_in_ready must stay low through the clear.
  function automatic void note_core_reset();
    flight_queue.delete();
    held_settled = 1'b0;
    reference.reset();
    previous_was_last = 1'b0;
    clear_pending = 1'b0;
    stability_armed = 1'b0;
    release_watch = 1'b1;
    release_timed = 1'b1;
    release_low_cycles = 0;
    ready_since_release = 1'b0;
    accepted_at_release = 1'b0;
  endfunction

  // Core reset in the middle of whatever runs
  task automatic pulse_core_reset(input string label, input bit write_in_reset);
    logic [15:0] value;
    bit acknowledged;

    input_gap_percent = 0;
    @(posedge core_clk);
    #(core_period * 0.22);
    core_rst_n = 1'b0;
    note_core_reset();

    // The reference domain goes on
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, {label, ": PLL_CTRL during core reset"});

    // A core-register write raised during the reset lands after the clear, on the reset values
    if (write_in_reset) begin
      fork
        write_register(HEAT_GAIN_ADDRESS, 16'h0155);
        begin
          wait_ref_cycles(6);
          #(ref_period / 4.0);
          core_rst_n = 1'b1;
        end
      join
      if (!ready_since_release) begin
        fail($sformatf("%s: core-register write acknowledged before the clear after reset finished", label));
      end
      check_register(HEAT_GAIN_ADDRESS, 16'h0155, 16'hFFFF, {label, ": HEAT_GAIN written during reset"});
      check_register(DIFFUSION_ADDRESS, 16'h0010, 16'hFFFF, {label, ": DIFFUSION after reset"});
      return;
    end

    // A core-register read in the first ref cycle after the release waits for the clear
    wait_ref_cycles(3);
    #(ref_period / 4.0);
    core_rst_n = 1'b1;
    register_access(1'b0, HEAT_GAIN_ADDRESS, 16'h0000, value, acknowledged);
    if (acknowledged && !ready_since_release) begin
      fail($sformatf("%s: core-register read acknowledged before the clear after reset finished", label));
    end
    if (acknowledged && value !== 16'h0100) begin
      fail($sformatf("%s: HEAT_GAIN 0x%04h after core reset, expected 0x0100", label, value));
    end
  endtask

  // A core reset pulse between two core edges. The synchronizer stretches it to two edges.
  task automatic short_core_reset(input string label);
    @(posedge core_clk);
    #(core_period * 0.11);
    core_rst_n = 1'b0;
    note_core_reset();
    #(core_period * 0.275);
    core_rst_n = 1'b1;
    check_register(DIFFUSION_ADDRESS, 16'h0010, 16'hFFFF, {label, ": DIFFUSION after the reset"});
    if (!ready_since_release) begin
      fail($sformatf("%s: core-register read acknowledged before the clear after reset finished", label));
    end
    check_register(STEP_CYCLES_ADDRESS, 16'h0000, 16'hFFFF, {label, ": STEP_CYCLES after the reset"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    int step_cycles;
    int largest_step;
    int waited;
    logic [15:0] latency;
    longint cycles;

    write_rising_table();
    write_register(HEAT_GAIN_ADDRESS, 16'h0040);
    for (int group = 0; group < 3; group++) begin
      queue_workload_group();
    end

    largest_step = 0;
    for (int group = 0; group < 3; group++) begin
      if (group < 2) begin
        waited = 0;
        while (step_gaps.size() <= group && waited < DRAIN_TIMEOUT) begin
          @(posedge ref_clk);
          waited++;
        end
        if (step_gaps.size() <= group) begin
          fail($sformatf("workload: group %0d never followed by the next group's output", group));
        end
      end else begin
        wait_idle("workload");
      end
      check_step_cycles($sformatf("workload group %0d", group), step_cycles);
      if (step_cycles > largest_step) begin
        largest_step = step_cycles;
      end
      // Output always ready and the next group waiting: the output gap is the step
      if (group < 2 && step_gaps.size() > group) begin
        if (step_gaps[group] < step_cycles - 2 || step_gaps[group] > step_cycles + 2) begin
          fail($sformatf("workload group %0d: output gap across the step %0d cycles, STEP_CYCLES %0d", group,
                         step_gaps[group], step_cycles));
        end
      end
    end

    read_register(MAX_LATENCY_ADDRESS, latency);
    if (latency == 0 || latency > LATENCY_LIMIT) begin
      fail($sformatf("workload: MAX_LATENCY %0d outside 1 to %0d", latency, LATENCY_LIMIT));
    end
    cycles = last_output_cycle - first_input_cycle;
    if (shots_delivered != 3 * GROUP_SHOTS || cycles <= 0) begin
      fail($sformatf("workload: %0d shots delivered over %0d cycles", shots_delivered, cycles));
      cycles = 1;
    end
    $display("FIGURE shot_rate_milli %0d", shots_delivered * 1000 / cycles);
    $display("FIGURE step_cycles %0d", largest_step);
    $display("FIGURE stencil_cells %0d", STENCIL_CELLS);
    $display("FIGURE max_latency %0d", latency);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    for (int group = 0; group < 6; group++) begin
      if (group == 0 || random_percent(50)) begin
        wait_idle($sformatf("random group %0d", group));
        write_random_table();
        write_register(HEAT_GAIN_ADDRESS, random_percent(70) ? 16'(random_range(0, 16'h0200)) : 16'(random_word()));
        write_register(DIFFUSION_ADDRESS, random_percent(80) ? 16'(random_range(0, 64)) : 16'(random_word()));
        check_register(DIFFUSION_ADDRESS, 16'(reference.diffusion), 16'hFFFF,
                       $sformatf("random group %0d DIFFUSION read back", group));
        write_register(CTRL_ADDRESS, random_percent(30) ? CTRL_READOUT : 16'h0000);
      end
      input_gap_percent = random_range(0, 60);
      output_stall_percent = random_range(0, 70);
      queue_random_group(random_range(150, 500));
      while (send_queue.size() > 0) begin
        @(posedge ref_clk);
      end
    end
    wait_idle("random");
    output_stall_percent = 0;
    input_gap_percent = 0;
  endtask

  // RESETS
  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] held_value;
    bit acknowledged;
    longint flowing_in;
    longint flowing_out;
    int writes_landed = 0;
    int writes_dropped = 0;
    int writes_acknowledged = 0;

    // Core reset alone in mid-traffic
    write_rising_table();
    write_register(HEAT_GAIN_ADDRESS, 16'h0180);
    write_register(DIFFUSION_ADDRESS, 16'h0014);
    input_gap_percent = 10;
    output_stall_percent = 20;
    queue_region(900, 56, 71, 24, 40, 16'h0400, 16'hFFFF, 1'b0);
    wait_delivered(shots_delivered + 200, "resets before core reset");
    if (flight_queue.size() == 0) begin
      fail("resets: no shot in flight when the core reset came");
    end
    pulse_core_reset("core reset in traffic", 1'b0);
    if (!accepted_at_release) begin
      fail("resets: the bench offered no shot when shot_in_ready rose after the core reset");
    end
    output_stall_percent = 0;
    drain("resets after core reset");
    set_readout(1'b1);
    queue_region_readout(56, 71, 22, 42);
    drain("resets readout after core reset");

    // Core reset alone during a step
    set_readout(1'b0);
    write_register(DIFFUSION_ADDRESS, 16'h0020);
    queue_region(300, 10, 20, 90, 110, 16'h1000, 16'hFFFF, 1'b1);
    drain("resets group before the step");
    wait_status(STATUS_STEP_BUSY, STATUS_STEP_BUSY, "resets step");
    pulse_core_reset("core reset in a step", 1'b1);
    wait_idle("resets after the step reset");
    check_register(STATUS_ADDRESS, status_flags(STATUS_IDLE | STATUS_IN_READY), status_mask(16'hFFEF),
                   "STATUS after a reset in a step");
    check_register(STEP_CYCLES_ADDRESS, 16'h0000, 16'hFFFF, "STEP_CYCLES after a reset in a step");
    check_register(DIFFUSION_ADDRESS, 16'h0010, 16'hFFFF, "DIFFUSION after a reset in a step");
    set_readout(1'b1);
    queue_region_readout(8, 22, 88, 112);
    drain("resets readout after the step reset");

    // Core reset pulses shorter than a core cycle, at eight points of a row sweep in a step
    set_readout(1'b0);
    for (int offset = 0; offset < 8; offset++) begin
      queue_region(40, 0, 127, 0, 127, 16'h1000, 16'hFFFF, 1'b1);
      drain("resets group before a short reset");
      while (core_cycle < last_output_cycle + 300 + offset) begin
        @(posedge core_clk);
      end
      short_core_reset($sformatf("short core reset %0d in a step", offset));
    end
    set_readout(1'b1);
    queue_region_readout(0, 127, 30, 33);
    drain("resets readout after the short resets");

    // Reference reset alone in mid-traffic and in the middle of a register write
    set_readout(1'b0);
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    input_gap_percent = 5;
    output_stall_percent = 10;
    queue_region(2400, 30, 97, 0, 127, 0, 16'hFFFF, 1'b0);
    wait_delivered(shots_delivered + 50, "resets before reference reset");
    flowing_in = 0;
    flowing_out = 0;
    for (int delay = 0; delay < 10; delay++) begin
      // The complement of 64 is held as 64 again, so 63 is written in its place to keep the
      // landed and the dropped write apart.
      old_value = 16'(reference.diffusion);
      new_value = {8'h00, ~old_value[7:0]};
      if (reference.held_diffusion(int'(new_value)) == int'(old_value)) begin
        new_value = 16'h003F;
      end
      held_value = 16'(reference.held_diffusion(int'(new_value)));
      start_request(1'b1, DIFFUSION_ADDRESS, new_value);
      acknowledged = 1'b0;
      for (int cycle = 0; cycle < delay && !acknowledged; cycle++) begin
        request_cycle(acknowledged, value);
      end
      if (acknowledged) begin
        end_request();
      end
      #(ref_period / 4.0);
      ref_rst_n = 1'b0;
      reg_req = 1'b0;
      input_transfers_window = 0;
      output_transfers_window = 0;
      wait_ref_cycles(3);
      flowing_in += input_transfers_window;
      flowing_out += output_transfers_window;
      #(ref_period / 4.0);
      ref_rst_n = 1'b1;
      after_ref_reset = 1'b1;

      // Access in the first ref cycle after the reset
      read_register(DIFFUSION_ADDRESS, value);
      if (value !== old_value && value !== held_value) begin
        fail($sformatf("DIFFUSION 0x%02h (held 0x%02h) over 0x%02h cut by ref_rst_n after %0d cycles reads 0x%04h",
                       new_value[7:0], held_value[7:0], old_value[7:0], delay, value));
      end
      if (acknowledged && value !== held_value) begin
        fail($sformatf("acknowledged write of DIFFUSION 0x%02h (held 0x%02h) lost to ref_rst_n", new_value[7:0],
                       held_value[7:0]));
      end
      if (acknowledged) begin
        writes_acknowledged++;
      end else if (value === held_value) begin
        writes_landed++;
      end else begin
        writes_dropped++;
      end
      reference.diffusion = int'(value[7:0]);
    end
    $display("resets: DIFFUSION writes cut by ref_rst_n: %0d done unacknowledged, %0d dropped, %0d acknowledged first",
             writes_landed, writes_dropped, writes_acknowledged);
    if (flowing_in == 0 || flowing_out == 0) begin
      fail($sformatf("shots stopped during reference resets: %0d in, %0d out", flowing_in, flowing_out));
    end

    // Reference-domain read cut by the reset, then read again at once
    start_request(1'b0, PLL_CTRL_ADDRESS, 16'h0000);
    request_cycle(acknowledged, value);
    if (acknowledged) begin
      fail("PLL_CTRL read acknowledged after one ref cycle");
    end
    #(ref_period / 4.0);
    ref_rst_n = 1'b0;
    reg_req = 1'b0;
    wait_ref_cycles(2);
    #(ref_period / 4.0);
    ref_rst_n = 1'b1;
    after_ref_reset = 1'b1;
    // LOCK passes a synchronizer that the reset has just cleared, so only RESET is judged at once
    check_register(PLL_CTRL_ADDRESS, 16'h0000, PLL_RESET, "PLL_CTRL in the first cycle after reference reset");
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, "PLL_CTRL after reference reset");

    // The step uses the DIFFUSION value read back
    write_register(DIFFUSION_ADDRESS, 16'h0018);
    queue_step();
    drain("resets traffic through reference resets");
    output_stall_percent = 0;
    input_gap_percent = 0;
    set_readout(1'b1);
    queue_region_readout(28, 99, 60, 67);
    drain("resets readout after the reference resets");

    // Reference reset during a CTRL.CLEAR write in traffic. The write happens whole or not at all,
    // and the model clears the grid at the break in the output that a clear leaves.
    set_readout(1'b0);
    queue_region(800, 30, 97, 0, 127, 16'h0400, 16'hFFFF, 1'b0);
    wait_delivered(shots_delivered + 100, "resets before CTRL.CLEAR");
    clear_applied_at = -1;
    clear_pending = 1'b1;
    start_request(1'b1, CTRL_ADDRESS, CTRL_CLEAR);
    acknowledged = 1'b0;
    for (int cycle = 0; cycle < 25 && !acknowledged; cycle++) begin
      request_cycle(acknowledged, value);
    end
    if (acknowledged) begin
      fail("CTRL.CLEAR in traffic acknowledged within 25 ref cycles, before a clear could finish");
      end_request();
    end
    #(ref_period / 4.0);
    ref_rst_n = 1'b0;
    reg_req = 1'b0;
    wait_ref_cycles(2);
    #(ref_period / 4.0);
    ref_rst_n = 1'b1;
    after_ref_reset = 1'b1;
    check_register(CTRL_ADDRESS, 16'h0000, 16'hFFFF, "CTRL after a CTRL.CLEAR write cut by ref_rst_n");
    drain("resets traffic after the cut CTRL.CLEAR");
    $display("resets: CTRL.CLEAR cut by ref_rst_n %s", clear_pending ? "did not clear" : "cleared the grid");
    clear_pending = 1'b0;
    set_readout(1'b1);
    queue_region_readout(28, 99, 0, 3);
    drain("resets readout after the cut CTRL.CLEAR");
  endtask

  // TEST MODE
  localparam real SCAN_PERIOD = 40.0;  // ns, 25 MHz
  localparam int TEST_MODE_SHOTS = 64;

  bit scan_running;
  bit scan_stopped;

  // The core clock changes source in the low phase of both clocks, so it gets no short pulse.
  task automatic enter_test_mode();
    functional_edges = 0;
    wait_core_cycles(100);
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_running = 1'b1;
  endtask

  // The PLL clock is not seen in test mode, so its low phase is found from the period and the
  // last edge measured before.
  task automatic leave_test_mode();
    realtime period;
    realtime phase;
    realtime delay;

    scan_running = 1'b0;
    wait (scan_stopped);
    period = (functional_last_edge - functional_first_edge) / real'(functional_edges - 1);
    phase = $realtime - functional_last_edge;
    phase = phase - period * real'($rtoi(phase / period));
    delay = 0.75 * period - phase;
    if (delay < 0.0) begin
      delay = delay + period;
    end
    #(delay);
    test_mode = 1'b0;
  endtask

  // Shots and a clear in test mode with scan_en low leave the grid as it was, since the macros are
  // disabled. The clear also empties the partitions' forwarding history, which may still hold
  // deposits made in test mode.
  task automatic check_test_mode();
    logic [15:0] value;
    bit acknowledged;

    // Heat in every bank of every stripe: rows 40 to 43 and words of both parities
    wait_idle("regs before test mode");
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    for (int row = 40; row < 44; row++) begin
      for (int column = 0; column < GRID_COLUMNS; column += 3) begin
        queue_shot(1'b0, cell_centre(column), cell_centre(row), random_range(16'h0400, 16'h7FFF));
      end
    end
    queue_region_readout(40, 43, 0, 127);
    for (int stripe = 0; stripe < 4; stripe++) begin
      queue_shot(1'b0, cell_centre(stripe * 32 + 1 + 3 * stripe), cell_centre(40 + stripe), 16'h2000);
    end
    wait_idle("heat before test mode");

    enter_test_mode();
    test_mode_traffic = 1'b1;
    test_mode_outputs = 0;
    queue_region(TEST_MODE_SHOTS, 40, 43, 0, 127, 16'h1000, 16'hFFFF, 1'b0);
    wait_idle("test mode shots");
    if (test_mode_outputs != TEST_MODE_SHOTS) begin
      fail($sformatf("test mode: %0d shots in, %0d out", TEST_MODE_SHOTS, test_mode_outputs));
    end
    register_access(1'b1, CTRL_ADDRESS, CTRL_READOUT | CTRL_CLEAR, value, acknowledged);
    if (!acknowledged) begin
      fail("test mode: CTRL.CLEAR not acknowledged");
    end
    check_register(STATUS_ADDRESS, status_flags(STATUS_IDLE | STATUS_IN_READY), status_mask(16'hFFEF),
                   "STATUS after CTRL.CLEAR in test mode");
    leave_test_mode();
    test_mode_traffic = 1'b0;

    // Back in function without a core reset, the grid reads as before test mode
    queue_region_readout(40, 43, 0, 127);
    wait_idle("readout after test mode");

    // Test mode left without a clear. Later shots may still see its deposits by forwarding until
    // a step starts, so the only shot before the step lies on other words, and the step must
    // diffuse the grid as it was before test mode. Shots in test mode repeat the last word that
    // each buffer macro read, so the last four shots before it place their deposits, one in each
    // stripe, and four rounds reach every bank.
    for (int round = 0; round < 4; round++) begin
      for (int stripe = 0; stripe < 4; stripe++) begin
        queue_shot(1'b0, cell_centre(stripe * 32 + 5 + 4 * round), cell_centre(40 + ((stripe + round) & 3)),
                   random_range(16'h1000, 16'h3FFF));
      end
      wait_idle("heat before test mode without a clear");
      enter_test_mode();
      test_mode_traffic = 1'b1;
      test_mode_outputs = 0;
      queue_region(8, 40, 43, 0, 127, 16'h1000, 16'hFFFF, 1'b0);
      wait_idle("test mode shots left without a clear");
      if (test_mode_outputs != 8) begin
        fail($sformatf("test mode without a clear: 8 shots in, %0d out", test_mode_outputs));
      end
      leave_test_mode();
      test_mode_traffic = 1'b0;
      queue_step();
      wait_idle("step after test mode without a clear");
      for (int stripe = 0; stripe < 4; stripe++) begin
        queue_region_readout(39 + ((stripe + round) & 3), 41 + ((stripe + round) & 3), stripe * 32 + 4 + 4 * round,
                             stripe * 32 + 6 + 4 * round);
      end
      wait_idle("readout after test mode without a clear");
    end
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [15:0] value;
    logic [15:0] patterns [4] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000};
    logic [15:0] diffusion_written [8] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000, 16'hA515, 16'h5A2A, 16'hC03F,
                                           16'h0041};
    logic [15:0] diffusion_held [8] = '{16'h0040, 16'h003C, 16'h0040, 16'h0000, 16'h0015, 16'h002A, 16'h003F, 16'h0040};
    logic [7:0] unmapped [16] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h1F, 8'h40, 8'h42, 8'h60, 8'h7F,
                                  8'h81, 8'h82, 8'h83, 8'hA0, 8'hC0, 8'hFE, 8'hFF};
    int values [TABLE_ENTRIES];
    longint start;
    bit saw_reset;
    bit saw_lock_low;
    int polls;
    int step_cycles;
    realtime gap;
    realtime clear_time;

    // Reset values
    check_register(CTRL_ADDRESS, 16'h0000, 16'hFFFF, "CTRL reset value");
    check_register(STATUS_ADDRESS, status_flags(STATUS_IDLE | STATUS_IN_READY), status_mask(16'hFFEF),
                   "STATUS reset value");
    check_register(HEAT_GAIN_ADDRESS, 16'h0100, 16'hFFFF, "HEAT_GAIN reset value");
    check_register(DIFFUSION_ADDRESS, 16'h0010, 16'hFFFF, "DIFFUSION reset value");
    check_register(STEP_CYCLES_ADDRESS, 16'h0000, 16'hFFFF, "STEP_CYCLES reset value");
    check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, "MAX_LATENCY reset value");
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      check_register(DOSE_TABLE_ADDRESS + 8'(index), 16'h8000, 16'hFFFF,
                     $sformatf("DOSE_TABLE[%0d] reset value", index));
    end
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, "PLL_CTRL reset value");

    // Read and write
    foreach (patterns[index]) begin
      write_register(HEAT_GAIN_ADDRESS, patterns[index]);
      check_register(HEAT_GAIN_ADDRESS, patterns[index], 16'hFFFF, "HEAT_GAIN read back");
    end

    // DIFFUSION holds at most 64, so the patterns below 64 set the low bits
    foreach (diffusion_written[index]) begin
      write_register(DIFFUSION_ADDRESS, diffusion_written[index]);
      check_register(DIFFUSION_ADDRESS, diffusion_held[index], 16'hFFFF,
                     $sformatf("DIFFUSION read back after writing 0x%04h", diffusion_written[index]));
    end
    write_register(CTRL_ADDRESS, 16'hFFFD);
    check_register(CTRL_ADDRESS, CTRL_READOUT, 16'hFFFF, "CTRL.READOUT read back");
    write_register(CTRL_ADDRESS, 16'hFFFC);
    check_register(CTRL_ADDRESS, 16'h0000, 16'hFFFF, "CTRL cleared");
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        values[index] = ((index * 16'h0801) ^ 16'h5A5A) ^ (round ? 16'hFFFF : 16'h0000);
      end
      write_table(values);
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        check_register(DOSE_TABLE_ADDRESS + 8'(index), 16'(values[index]), 16'hFFFF,
                       $sformatf("DOSE_TABLE[%0d] read back", index));
      end
    end
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    write_register(DIFFUSION_ADDRESS, 16'h0010);

    // Read-only registers ignore writes
    write_register(STATUS_ADDRESS, 16'hFFFF);
    check_register(STATUS_ADDRESS, status_flags(STATUS_IDLE | STATUS_IN_READY), status_mask(16'hFFEF),
                   "STATUS after a write");
    write_register(STEP_CYCLES_ADDRESS, 16'hFFFF);
    check_register(STEP_CYCLES_ADDRESS, 16'h0000, 16'hFFFF, "STEP_CYCLES after a write");
    write_register(PLL_CTRL_ADDRESS, 16'hFFFE);
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, "PLL_CTRL after writing LOCK and unnamed bits");

    // Unmapped addresses: acknowledged, read 0, writes ignored
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 16'hFFFF);
      check_register(unmapped[index], 16'h0000, 16'hFFFF, $sformatf("unmapped 0x%02h", unmapped[index]));
    end
    check_register(CTRL_ADDRESS, 16'h0000, 16'hFFFF, "CTRL after unmapped writes");
    check_register(HEAT_GAIN_ADDRESS, 16'h0100, 16'hFFFF, "HEAT_GAIN after unmapped writes");
    check_register(DIFFUSION_ADDRESS, 16'h0010, 16'hFFFF, "DIFFUSION after unmapped writes");
    check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, "MAX_LATENCY after unmapped writes");
    check_register(DOSE_TABLE_ADDRESS, 16'(values[0]), 16'hFFFF, "DOSE_TABLE[0] after unmapped writes");
    check_register(DOSE_TABLE_ADDRESS + 8'd2, 16'(values[2]), 16'hFFFF, "DOSE_TABLE[2] after unmapped writes");
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, "PLL_CTRL after unmapped writes");

    // STEP_CYCLES and MAX_LATENCY after traffic; a write clears MAX_LATENCY
    write_rising_table();
    queue_region(400, 0, 127, 0, 127, 0, 16'hFFFF, 1'b1);
    wait_idle("regs first group");
    check_latency("regs first group");
    check_step_cycles("regs first group", step_cycles);
    write_register(MAX_LATENCY_ADDRESS, 16'h1234);
    check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, "MAX_LATENCY after a write");

    // STATUS with the buffer full and the output stalled
    output_stall_percent = 100;
    start = shots_accepted;
    queue_region(BUFFER_SHOTS + 100, 0, 127, 0, 127, 0, 16'hFFFF, 1'b0);
    wait_core_cycles(BUFFER_SHOTS + 200);
    check_register(STATUS_ADDRESS, status_flags(16'h0000), status_mask(STATUS_IDLE | STATUS_IN_READY),
                   "STATUS with the buffer full");
    if (shots_accepted - start < BUFFER_SHOTS) begin
      fail($sformatf("buffer full after %0d shots, expected room for %0d", shots_accepted - start, BUFFER_SHOTS));
    end
    output_stall_percent = 0;
    wait_idle("regs full buffer");

    // PLL_CTRL.RESET pulse and LOCK; losing lock resets the core
    write_register(HEAT_GAIN_ADDRESS, 16'h0222);
    queue_region(200, 40, 47, 40, 47, 16'h1000, 16'hFFFF, 1'b0);
    wait_idle("regs before PLL reset");
    longest_core_gap = 0;
    write_register(PLL_CTRL_ADDRESS, PLL_RESET);
    reference.reset();
    stability_armed = 1'b0;
    release_watch = 1'b1;
    release_timed = 1'b0;
    release_low_cycles = 0;
    saw_reset = 1'b0;
    saw_lock_low = 1'b0;
    polls = 0;
    do begin
      read_register(PLL_CTRL_ADDRESS, value);
      if (polls == 0 && !value[0]) begin
        fail($sformatf("PLL_CTRL 0x%04h just after writing RESET, expected RESET set", value));
      end
      saw_reset |= value[0];
      if (!value[1]) begin
        saw_lock_low = 1'b1;
        if (shot_in_ready !== 1'b0) begin
          fail("shot_in_ready high while PLL_CTRL.LOCK reads 0");
        end
      end
      polls++;
    end while (value !== PLL_LOCK && polls < 200);
    if (!saw_reset || !saw_lock_low || value !== PLL_LOCK) begin
      fail($sformatf("PLL_CTRL after a RESET write: RESET seen %0d, LOCK low seen %0d, last 0x%04h", saw_reset,
                     saw_lock_low, value));
    end
    wait_in_ready("regs after PLL reset");

    // The clock stops when the pulse starts and restarts after the PLL model's lock, 1.3 ns after
    // the 20th rising ref_clk edge behind the pulse, so the stop lasts 36 to 36.5 ref cycles. A
    // PLL that counted falling edges would restart half a cycle early.
    gap = longest_core_gap / ref_period;
    if (gap < PLL_PULSE_CYCLES + PLL_RELOCK_CYCLES || gap > PLL_PULSE_CYCLES + PLL_RELOCK_CYCLES + 0.5) begin
      fail($sformatf("core clock stopped for %0.2f ref cycles after a PLL reset, expected %0d to %0.1f", gap,
                     PLL_PULSE_CYCLES + PLL_RELOCK_CYCLES, PLL_PULSE_CYCLES + PLL_RELOCK_CYCLES + 0.5));
    end
    check_register(HEAT_GAIN_ADDRESS, 16'h0100, 16'hFFFF, "HEAT_GAIN after losing lock");
    check_register(DOSE_TABLE_ADDRESS, 16'h8000, 16'hFFFF, "DOSE_TABLE[0] after losing lock");
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    queue_region_readout(39, 48, 39, 48);
    wait_idle("regs readout after PLL reset");

    // DR-5: a core-register write at once after a PLL reset must wait for relock and the clear
    write_register(PLL_CTRL_ADDRESS, PLL_RESET);
    reference.reset();
    stability_armed = 1'b0;
    ready_since_release = 1'b0;
    release_watch = 1'b1;
    release_timed = 1'b0;
    release_low_cycles = 0;
    write_register(HEAT_GAIN_ADDRESS, 16'h0123);
    $display("DR-5: the core-register write after a PLL reset took %0d ref cycles", access_cycles);
    if (shot_in_ready !== 1'b1 || !ready_since_release) begin
      fail("DR-5: HEAT_GAIN write acknowledged before the clear after relock finished");
    end
    check_register(HEAT_GAIN_ADDRESS, 16'h0123, 16'hFFFF, "DR-5 HEAT_GAIN after relock");
    check_register(CTRL_ADDRESS, 16'h0000, 16'hFFFF, "DR-5 CTRL after relock");
    check_register(PLL_CTRL_ADDRESS, PLL_LOCK, 16'hFFFF, "DR-5 PLL_CTRL after relock");
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);

    // CLEAR during traffic: shots still in the buffer see the cleared grid
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    queue_region(900, 20, 27, 28, 36, 16'h0100, 16'h2000, 1'b0);
    start = shots_delivered;
    wait_delivered(start + 250, "regs before CLEAR");
    clear_applied_at = -1;
    write_register(CTRL_ADDRESS, CTRL_READOUT | CTRL_CLEAR);
    drain("regs CLEAR in traffic");
    if (clear_applied_at < start + 250 || clear_applied_at >= shots_delivered) begin
      fail($sformatf("CLEAR in traffic: no %0d-cycle break in the output between shot %0d and %0d (break at %0d)",
                     CLEAR_LENGTH, start + 250, shots_delivered, clear_applied_at));
    end
    check_register(CTRL_ADDRESS, CTRL_READOUT, 16'hFFFF, "CTRL after CLEAR");

    // CLEAR while idle, acknowledged once the clear has run its length
    wait_idle("regs before idle CLEAR");
    write_register(CTRL_ADDRESS, CTRL_READOUT | CTRL_CLEAR);
    clear_time = real'(CLEAR_LENGTH) * core_period;
    if (real'(access_cycles) * ref_period < clear_time ||
        real'(access_cycles) * ref_period > clear_time + real'(CORE_ACK_MAX) * ref_period) begin
      fail($sformatf("idle CTRL.CLEAR acknowledged after %0d ref cycles, expected %0d core cycles (%0.1f ref cycles) and at most %0d more",
                     access_cycles, CLEAR_LENGTH, clear_time / ref_period, CORE_ACK_MAX));
    end
    $display("regs: idle CTRL.CLEAR acknowledged after %0d ref cycles, clear %0d core cycles", access_cycles, CLEAR_LENGTH);
    queue_region_readout(19, 28, 27, 37);
    wait_idle("regs readout after CLEAR");

    // DIFFUSION written during a step applies from the next step
    write_register(CTRL_ADDRESS, 16'h0000);
    write_register(DIFFUSION_ADDRESS, 16'h0010);
    queue_region(300, 60, 67, 60, 67, 16'h2000, 16'hFFFF, 1'b1);
    drain("regs group before the step");
    wait_status(STATUS_STEP_BUSY, STATUS_STEP_BUSY, "regs step");
    write_register(DIFFUSION_ADDRESS, 16'h0030);
    check_register(STATUS_ADDRESS, status_flags(STATUS_STEP_BUSY), status_mask(STATUS_STEP_BUSY | STATUS_IDLE),
                   "STATUS after the DIFFUSION write in a step");
    set_readout(1'b1);
    queue_region_readout(58, 69, 58, 69);
    queue_step();
    drain("regs readout after the first step");
    queue_region_readout(58, 69, 58, 69);
    wait_idle("regs readout after the second step");
    check_step_cycles("regs second step", step_cycles);

    // CLEAR during a step waits for the step, then clears
    queue_region(200, 60, 67, 60, 67, 16'h2000, 16'hFFFF, 1'b1);
    drain("regs group before CLEAR in a step");
    wait_status(STATUS_STEP_BUSY, STATUS_STEP_BUSY, "regs step before CLEAR");
    write_register(CTRL_ADDRESS, CTRL_READOUT | CTRL_CLEAR);
    check_register(STATUS_ADDRESS, status_flags(STATUS_IDLE | STATUS_IN_READY), status_mask(16'hFFEF),
                   "STATUS after CLEAR in a step");
    check_register(STEP_CYCLES_ADDRESS, 16'(step_cycles), 16'hFFFF, "STEP_CYCLES of a step that a CLEAR waited for");
    queue_region_readout(58, 69, 58, 69);
    wait_idle("regs readout after CLEAR in a step");

    check_test_mode();
  endtask

  // READOUT AND SATURATION
  task automatic test_readout();
    int edges [12] = '{0, 1, 2, 31, 32, 63, 64, 95, 96, 125, 126, 127};
    int low_positions [8] = '{0, 7, 15, 16, 20, 31, 47, 48};
    int values [TABLE_ENTRIES];

    // Known heat along the edges and in the corners
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    foreach (edges[row]) begin
      foreach (edges[column]) begin
        if (edges[row] < 3 || edges[row] > 124 || edges[column] < 3 || edges[column] > 124) begin
          queue_shot(1'b0, cell_centre(edges[column]), cell_centre(edges[row]), random_range(16'h0800, 16'h7FFF));
        end
      end
    end
    for (int index = 0; index < 128; index += 9) begin
      queue_shot(1'b0, cell_centre(index), cell_centre(0), random_range(16'h0800, 16'h7FFF));
      queue_shot(1'b0, cell_centre(index), cell_centre(127), random_range(16'h0800, 16'h7FFF));
      queue_shot(1'b0, cell_centre(0), cell_centre(index), random_range(16'h0800, 16'h7FFF));
      queue_shot(1'b0, cell_centre(127), cell_centre(index), random_range(16'h0800, 16'h7FFF));
    end

    // Readout over the edges and corners, where some of the four cells are outside
    foreach (low_positions[i]) begin
      foreach (low_positions[j]) begin
        queue_shot(1'b0, low_positions[i], low_positions[j], 0);
        queue_shot(1'b0, 4095 - low_positions[i], low_positions[j], 0);
        queue_shot(1'b0, low_positions[i], 4095 - low_positions[j], 0);
        queue_shot(1'b0, 4095 - low_positions[i], 4095 - low_positions[j], 0);
      end
    end
    for (int number = 0; number < 64; number++) begin
      queue_shot(1'b0, random_range(0, 4095), low_positions[number & 7], 0);
      queue_shot(1'b0, random_range(0, 4095), 4095 - low_positions[number & 7], 0);
      queue_shot(1'b0, low_positions[number & 7], random_range(0, 4095), 0);
      queue_shot(1'b0, 4095 - low_positions[number & 7], random_range(0, 4095), 0);
    end
    wait_idle("readout edges");

    // Heat saturates: (0xFFFF x 0x0101) >> 8 is above 0xFFFF
    write_register(HEAT_GAIN_ADDRESS, 16'h0101);
    queue_shot(1'b0, cell_centre(10), cell_centre(10), 16'hFFFF);
    queue_readout(10, 10);
    wait_idle("readout heat saturation");

    // Temperature saturates: 0xF000 plus 0x2000
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    queue_shot(1'b0, cell_centre(20), cell_centre(21), 16'hF000);
    queue_shot(1'b0, cell_centre(20), cell_centre(21), 16'h2000);
    queue_readout(21, 20);
    queue_shot(1'b0, cell_centre(30), cell_centre(30), 16'hFFFF);
    queue_shot(1'b0, cell_centre(30), cell_centre(30), 16'hFFFF);
    queue_readout(30, 30);
    wait_idle("readout temperature saturation");

    // Dose saturates with the factor at its top
    write_register(CTRL_ADDRESS, 16'h0000);
    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      values[index] = 16'hFFFF;
    end
    write_table(values);
    foreach (low_positions[index]) begin
      queue_shot(1'b0, cell_centre(10) + low_positions[index], cell_centre(10), 16'h7FFF);
      queue_shot(1'b0, cell_centre(10) + low_positions[index], cell_centre(10), 16'h8000);
      queue_shot(1'b0, cell_centre(10) + low_positions[index], cell_centre(10), 16'h8001);
      queue_shot(1'b0, cell_centre(10) + low_positions[index], cell_centre(10), 16'hFFFF);
    end
    wait_idle("readout dose saturation");

    // Factor over the whole table, both slopes, at every table index: a ramp of cells, then
    // probes that add no heat
    write_random_table();
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    for (int column = 0; column < 64; column++) begin
      queue_shot(1'b0, cell_centre(32 + column), cell_centre(100), column * 16'h0400 + random_range(0, 16'h03FF));
    end
    wait_idle("readout ramp");
    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    for (int column = 0; column < 64; column++) begin
      queue_shot(1'b0, cell_centre(32 + column), cell_centre(100), random_range(0, 16'hFFFF));
      queue_shot(1'b0, random_position(31 + column), random_position(random_range(99, 100)), random_range(0, 16'hFFFF));
      queue_shot(1'b0, random_position(31 + column), random_position(random_range(99, 100)), 16'hFFFF);
    end
    wait_idle("readout table");

    // Forwarding history across a step: two deposits into every bank of every stripe, the second
    // one ending the group, and the older deposit's cell is the first that each bank reads after
    // the step. Rows 40 on with an even word give banks 0 to BANKS - 1.
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    write_register(DIFFUSION_ADDRESS, 16'h0040);
    for (int lane = 0; lane < 2; lane++) begin
      for (int stripe = 0; stripe < 4; stripe++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          queue_shot(lane == 1 && stripe == 3 && bank == BANKS - 1, cell_centre(stripe * 32 + 8 + lane),
                     cell_centre(40 + bank), random_range(16'h4000, 16'hFFFF));
        end
      end
    end
    for (int stripe = 0; stripe < 4; stripe++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_readout(40 + bank, stripe * 32 + 8);
      end
    end
    queue_region_readout(39, 44, 6, 10);
    wait_idle("readout history across a step");

    // Step to both ends of the range: a checkerboard of full cells with DIFFUSION written 0xFF,
    // which is held at 64. Full cells step to 0 and empty cells between four full ones to 0xFFFF.
    // The clamps need K above 64, so only the partition's bench reaches them.
    write_register(DIFFUSION_ADDRESS, 16'h00FF);
    for (int row = 80; row < 88; row++) begin
      for (int column = 80; column < 88; column++) begin
        if (((row + column) & 1) == 0) begin
          queue_shot(1'b0, cell_centre(column), cell_centre(row), 16'hFFFF);
        end
      end
    end
    queue_step();
    wait_idle("readout checkerboard step");
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    queue_region_readout(78, 89, 78, 89);
    queue_readout(10, 10);
    queue_readout(21, 20);
    queue_readout(0, 0);
    queue_readout(127, 127);
    wait_idle("readout after the step");
  endtask

  // STRIPE BOUNDARIES
  task automatic test_boundary();
    int boundary_columns [20] = '{0, 1, 2, 29, 30, 31, 32, 33, 34, 62, 63, 64, 65, 94, 95, 96, 97, 125, 126, 127};
    int band_first [3] = '{0, 59, 116};
    int column;
    int stripe;
    int word;
    int row;
    int count;
    longint first_cycle;
    longint last_cycle;
    longint start;
    longint cycles;

    write_rising_table();
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    write_register(DIFFUSION_ADDRESS, 16'h0030);

    // DR-2: back-to-back shots on one word, and two-word shots followed by a shot in the next stripe
    for (int round = 0; round < 4; round++) begin
      for (stripe = 0; stripe < 4; stripe++) begin
        for (word = 0; word < 8; word++) begin
          row = random_range(-1, 127);
          column = stripe * 32 + word * 4 + random_range(0, 2);
          repeat (3) begin
            queue_shot(1'b0, random_position(column), random_position(row), random_range(0, 16'hFFFF));
          end
          column = stripe * 32 + word * 4 + 3;
          if (column < 127) begin
            queue_shot(1'b0, random_position(column), random_position(row), random_range(0, 16'hFFFF));
            queue_shot(1'b0, random_position(column), random_position(row), random_range(0, 16'hFFFF));
            queue_shot(1'b0, random_position(((stripe + 1) & 3) * 32 + random_range(0, 31)), random_position(row),
                       random_range(0, 16'hFFFF));
          end
        end
      end
    end
    wait_idle("boundary DR-2");

    // DR-8: shots spanning each pair of neighbouring stripes
    for (int number = 0; number < 200; number++) begin
      column = 32 * random_range(1, 3) - 1;
      row = (number < 8) ? ((number & 1) ? 127 : -1) : random_range(-1, 127);
      queue_shot(1'b0, random_position(column), random_position(row), random_range(0, 16'hFFFF));
    end
    wait_idle("boundary DR-8");

    // DR-1: hot cells on both sides of every stripe boundary through a step
    write_register(CTRL_ADDRESS, 16'h0000);
    for (row = 0; row < GRID_ROWS; row++) begin
      foreach (boundary_columns[index]) begin
        queue_shot(1'b0, cell_centre(boundary_columns[index]), cell_centre(row), random_range(0, 16'hFFFF));
      end
    end
    queue_step();
    wait_idle("boundary DR-1 step");
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    for (row = 0; row < GRID_ROWS; row++) begin
      foreach (boundary_columns[index]) begin
        queue_readout(row, boundary_columns[index]);
      end
      column = 32 * random_range(1, 3) - 1;
      queue_shot(1'b0, random_position(column), random_position(row), 0);
    end
    wait_idle("boundary DR-1 readout");
    check_latency("boundary");

    // DR-6: shots in one stripe whose columns fall in two words, on the same rows
    write_register(CTRL_ADDRESS, 16'h0000);
    count = 600;
    start = shots_delivered;
    mark_index = start;
    for (int number = 0; number < count; number++) begin
      column = 64 + 4 * random_range(0, 6) + 3;
      queue_shot(1'b0, position(column, random_range(0, 31)), position(50, 10), random_range(0, 16'hFFFF));
    end
    wait_delivered(start + 1, "boundary DR-6 first");
    first_cycle = mark_cycle;
    drain("boundary DR-6");
    last_cycle = last_output_cycle;
    cycles = last_cycle - first_cycle;
    if (cycles <= 0) begin
      cycles = 1;
    end
    $display("FIGURE two_word_rate_milli %0d", (count - 1) * 1000 / cycles);
    if ((count - 1) * 1000 / cycles < STRADDLE_RATE_FLOOR) begin
      fail($sformatf("two-word shots in one stripe: %0d shots in %0d cycles, below %0d milli (one shot per %0d cycles)",
                     count - 1, cycles, STRADDLE_RATE_FLOOR, STRADDLE_HOLD));
    end
    check_latency("boundary DR-6");

    // B2-1: runs of straddling shots (stripe-local c0 mod 4 = 3 below 31, fx above 0) on one pair of
    // rows and neighbouring words, back to back, each run followed by a shot in the next stripe.
    // Half of them go in readout mode, where the output carries T itself.
    write_register(MAX_LATENCY_ADDRESS, 16'h0000);
    for (int half = 0; half < 2; half++) begin
      set_readout(half == 1);
      for (int number = 0; number < 128; number++) begin
        stripe = number & 3;
        row = random_range(-1, 127);
        word = random_range(0, 6);
        repeat (random_range(2, 4)) begin
          column = stripe * 32 + 4 * word + 3;
          queue_shot(1'b0, position(column, random_range(1, 31)),
                     random_percent(25) && row >= 0 ? position(row, 0) : random_position(row),
                     random_range(0, 16'h3FFF));
          word = (word + random_range(0, 2) + 6) % 7;
        end
        queue_shot(1'b0, random_position(((stripe + 1) & 3) * 32 + random_range(0, 31)), random_position(row),
                   random_range(0, 16'h3FFF));
      end
      wait_idle($sformatf("boundary B2-1, readout %0d", half));
    end
    check_latency("boundary B2-1");

    // B2-3: hot cells on both sides of every word boundary and stripe edge, in three bands of rows
    // of both banks and the grid's first and last rows, through a step at the largest K, then
    // every cell of the bands read back
    set_readout(1'b0);
    write_register(DIFFUSION_ADDRESS, 16'h0040);
    foreach (band_first[band]) begin
      for (row = band_first[band]; row < band_first[band] + 12; row++) begin
        for (column = 0; column < GRID_COLUMNS; column++) begin
          if (((column & 3) == 0 || (column & 3) == 3) && random_percent(50)) begin
            queue_shot(1'b0, cell_centre(column), cell_centre(row),
                       random_percent(10) ? 16'hFFFF : random_range(0, 16'h3FFF));
          end
        end
      end
    end
    queue_step();
    wait_idle("boundary B2-3 step");
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    foreach (band_first[band]) begin
      queue_region_readout(band_first[band], band_first[band] + 11, 0, GRID_COLUMNS - 1);
    end
    wait_idle("boundary B2-3 readout");
  endtask

  // DIFFUSION LIMIT
  // Each write is read back and then used by a step over heat that spans the boundary of stripes
  // 0 and 1. The readout after the step compares every cell with the reference, which steps with
  // the held K, so a K that reads right but steps wrong fails too.
  task automatic test_diffusion_limit();
    int written [5] = '{63, 64, 65, 128, 255};
    int held [5] = '{63, 64, 64, 64, 64};

    write_rising_table();
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    foreach (written[index]) begin
      write_register(DIFFUSION_ADDRESS, 16'(written[index]));
      check_register(DIFFUSION_ADDRESS, 16'(held[index]), 16'hFFFF,
                     $sformatf("DIFFUSION after writing %0d", written[index]));
      if (reference.diffusion != held[index]) begin
        fail($sformatf("the bench's reference holds K = %0d after writing %0d, expected %0d", reference.diffusion,
                       written[index], held[index]));
      end

      write_register(CTRL_ADDRESS, 16'h0000);
      queue_region(120, 50, 61, 26, 37, 16'h1000, 16'hFFFF, 1'b0);
      queue_step();
      wait_idle($sformatf("diffusion limit step after writing %0d", written[index]));

      write_register(CTRL_ADDRESS, CTRL_READOUT);
      queue_region_readout(48, 63, 24, 39);
      wait_idle($sformatf("diffusion limit readout after writing %0d", written[index]));
    end
  endtask

  // RESETS ON HELD STATE
  // Core resets that meet the registers between the top and the partitions while they hold a
  // value: in traffic on each stripe, and at each cycle around a step start, each with an access
  // in the first cycle after it. Then the core reset that spans the entry into test mode
  // at the same cycles, which meets no core edge because test mode releases it at once. While no
  // request is open the host drives other values on the register bus.
  localparam int STEP_START_OFFSETS = 8;
  localparam int STEP_START_FIRST = 14;  // core cycles from a lone last shot's acceptance to the first reset

  bit bus_noise;
  longint unsigned noise_state;

  always @(posedge ref_clk) begin
    if (bus_noise) begin
      #(ref_period / 4.0);
      if (!reg_req) begin
        noise_state = xorshift(noise_state);
        reg_write = noise_state[40];
        reg_addr = noise_state[31:24];
        reg_wdata = noise_state[15:0];
      end
    end
  end

  // One shot offered to an idle engine; returns just after the core edge that takes it
  task automatic send_lone_shot(input logic [63:0] word);
    longint target;

    target = shots_accepted + 1;
    send_queue.push_back(word);
    do begin
      @(posedge core_clk);
      #(1ps);
    end while (shots_accepted < target);
  endtask

  // The reset and then the change of test_mode fall in one low phase of the core clock. Test
  // mode keeps the grid, so the model resets its registers and keeps its cells.
  task automatic reset_into_test_mode(input string label);
    int cells [GRID_ROWS][GRID_COLUMNS];

    @(negedge core_clk);
    #(core_period * 0.055);
    core_rst_n = 1'b0;
    #(core_period * 0.11);
    test_mode = 1'b1;
    cells = reference.grid;
    note_core_reset();
    reference.grid = cells;
    wait_ref_cycles(2);
    core_rst_n = 1'b1;
    test_mode_traffic = 1'b1;
    scan_running = 1'b1;
    wait_idle({label, ", clear in test mode"});
    leave_test_mode();
    test_mode_traffic = 1'b0;
  endtask

  task automatic test_held_resets();
    noise_state = 64'hA076_1D64_78BD_642F ^ {32'h0, seed};
    bus_noise = 1'b1;

    // In traffic on each stripe in turn
    for (int number = 0; number < 12; number++) begin
      output_stall_percent = 10;
      queue_region(400, 0, 127, 32 * (number & 3), 32 * (number & 3) + 31, 16'h0400, 16'hFFFF, 1'b0);
      wait_delivered(shots_delivered + 100 + random_range(0, 60), "held resets before a reset in traffic");
      wait_core_cycles(random_range(0, 7));
      pulse_core_reset($sformatf("core reset %0d in traffic on stripe %0d", number, number & 3), 1'b0);
    end
    output_stall_percent = 0;
    drain("held resets after the resets in traffic");
    set_readout(1'b1);
    for (int stripe = 0; stripe < 4; stripe++) begin
      queue_region_readout(4 * stripe, 4 * stripe + 67, 32 * stripe + 14, 32 * stripe + 17);
    end
    wait_idle("held resets readout after the resets in traffic");

    // At each cycle around a step start, after shots that leave a deposit in every bank
    set_readout(1'b0);
    for (int offset = 0; offset < STEP_START_OFFSETS; offset++) begin
      queue_region(64, 0, 127, 0, 127, 16'h0400, 16'hFFFF, 1'b0);
      wait_idle("held resets heat before a step start");
      functional_edges = 0;
      send_lone_shot(make_shot(1'b1, cell_centre(64), cell_centre(64), 0));
      wait_core_cycles(STEP_START_FIRST + offset - 1);
      pulse_core_reset($sformatf("core reset %0d cycles after a last shot", STEP_START_FIRST + offset), 1'b0);
    end
    wait_idle("held resets after the resets at a step start");

    // Into test mode at each cycle around a step start. The checkerboard in stripe 3 would change
    // in any step, and once such a step would have ended it must read as before.
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    for (int row = 80; row < 88; row++) begin
      for (int column = 100; column < 108; column++) begin
        if (((row + column) & 1) == 0) begin
          queue_shot(1'b0, cell_centre(column), cell_centre(row), 16'hFFFF);
        end
      end
    end
    wait_idle("held resets heat before test mode");
    for (int offset = 0; offset < STEP_START_OFFSETS; offset++) begin
      functional_edges = 0;
      send_lone_shot(make_shot(1'b1, cell_centre(64), cell_centre(64), 0));
      wait_core_cycles(STEP_START_FIRST + offset - 1);
      reset_into_test_mode($sformatf("test mode entered %0d cycles after a last shot", STEP_START_FIRST + offset));
      wait_core_cycles(STEP_LIMIT);
      write_register(CTRL_ADDRESS, CTRL_READOUT);
      queue_region_readout(79, 88, 99, 108);
      wait_idle($sformatf("held resets readout after test mode entry %0d", offset));
    end
    bus_noise = 1'b0;
  endtask

  // DOSE CLAMP FLAG
  // With HEAT_GAIN at 0 the grid stays cold, so every shot's factor is DOSE_TABLE[0] and the
  // product follows from the dose alone.
  localparam logic [15:0] CLAMPING_DOSE = 16'hF000;  // 0x16800 at a factor of 1.5
  localparam int SWEEP_OFFSETS = 12;  // west cycles over which a shot's offer moves against a STATUS access
  localparam int SWEEP_REQUEST_DELAY = 4;  // ref cycles from the aligned edge to the request; even, to keep the phase

  // The first offset lies 12 west cycles before the request, which keeps the crossing inside the
  // sweep at any PLL ratio (14 at 13 / 2, where the request comes 26 cycles after the edge).
  localparam int SWEEP_FIRST = SWEEP_REQUEST_DELAY * FB_DIV / OUT_DIV - 12;

  task automatic fill_table(input int value);
    int values [TABLE_ENTRIES];

    foreach (values[index]) begin
      values[index] = value;
    end
    write_table(values);
  endtask

  // Idle engine: the reference must hold the expected bit, and STATUS must agree with both
  task automatic expect_clamped(input bit expected, input string label);
    wait_idle(label);
    if (reference.dose_clamped != expected) begin
      fail($sformatf("%s: the bench's reference holds DOSE_CLAMPED %0d, expected %0d", label,
                     reference.dose_clamped, expected));
    end
    check_register(STATUS_ADDRESS, STATUS_IDLE | STATUS_IN_READY | (expected ? STATUS_DOSE_CLAMPED : 16'h0000),
                   16'hFFFF, label);
  endtask

  // Bit 4 alone, with a shot still waiting at the port
  task automatic expect_clamped_held(input bit expected, input string label);
    if (reference.dose_clamped != expected) begin
      fail($sformatf("%s: the bench's reference holds DOSE_CLAMPED %0d, expected %0d", label,
                     reference.dose_clamped, expected));
    end
    check_register(STATUS_ADDRESS, expected ? STATUS_DOSE_CLAMPED : 16'h0000, STATUS_DOSE_CLAMPED, label);
    if (shot_out_valid !== 1'b1 || flight_queue.size() != 1) begin
      fail($sformatf("%s: the held shot is no longer at the port", label));
    end
  endtask

  // A shot held at the output port with ready low. Once it shows there it has passed its dose
  // stage, so the reference takes it at once, with the registers of that moment.
  task automatic hold_at_output(input logic [63:0] word);
    int waited;

    output_held = 1'b1;
    send_queue.push_back(word);
    waited = 0;
    while (shot_out_valid !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (shot_out_valid !== 1'b1 || flight_queue.size() != 1) begin
      fail($sformatf("dose clamped: the held shot never reached the output (%0d in flight)", flight_queue.size()));
      return;
    end
    held_expected = reference.shot(flight_queue[0]);
    held_settled = 1'b1;
    wait_core_cycles(4);
  endtask

  // Core reset, then a STATUS read raised in the first ref cycle after it ends
  task automatic core_reset_read_status(input string label);
    logic [15:0] value;
    bit acknowledged;

    input_gap_percent = 0;
    @(posedge core_clk);
    #(core_period * 0.22);
    core_rst_n = 1'b0;
    note_core_reset();
    wait_ref_cycles(3);
    #(ref_period / 4.0);
    core_rst_n = 1'b1;
    output_held = 1'b0;
    register_access(1'b0, STATUS_ADDRESS, 16'h0000, value, acknowledged);
    if (acknowledged && !ready_since_release) begin
      fail($sformatf("%s: STATUS read acknowledged before the clear after reset finished", label));
    end
    if (acknowledged && value[4] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%04h in the first access after the core reset, DOSE_CLAMPED expected 0", label,
                     value));
    end
  endtask

  // One register access against a clamping shot offered at a chosen west cycle, and STATUS bit 4
  // once the shot has left. Every request is raised at the same phase of the core clock, a quarter
  // to three quarters of a period after its edge, so that the request reaches the core at the same
  // cycle each time.
  task automatic access_against_shot(input bit write, input logic [7:0] address, input logic [15:0] data,
                                     input int offset, output bit clamped, output longint transfer,
                                     output longint request, output longint acknowledge);
    logic [15:0] value;
    bit acknowledged;
    longint base;

    do begin
      @(posedge ref_clk);
    end while ($realtime - last_core_edge < core_period * 0.25 || $realtime - last_core_edge >= core_period * 0.75);
    base = west_cycle;
    offer_from_cycle = base + offset;
    queue_shot(1'b0, cell_centre(100), cell_centre(100), CLAMPING_DOSE);
    repeat (SWEEP_REQUEST_DELAY) @(posedge ref_clk);
    request = west_cycle - base;
    register_access(write, address, data, value, acknowledged);
    acknowledge = west_cycle - base;
    drain($sformatf("dose clamped offset %0d", offset));
    offer_from_cycle = 0;
    transfer = last_output_cycle - base;
    clamped = value[4];
    if (write) begin
      read_register(STATUS_ADDRESS, value);
      clamped = value[4];
    end
    if (!acknowledged) begin
      fail($sformatf("dose clamped offset %0d: access to 0x%02h not acknowledged", offset, address));
    end
  endtask

  task automatic test_dose_clamped();
    logic [15:0] value;
    bit read_seen [SWEEP_OFFSETS];
    bit write_left [SWEEP_OFFSETS];
    longint read_transfer [SWEEP_OFFSETS];
    longint write_transfer [SWEEP_OFFSETS];
    longint acknowledge;
    longint request;
    logic [7:0] neighbours [10] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81, 8'h02, 8'h04};
    logic [15:0] neighbour_data [10] = '{16'h0000, 16'h0010, 16'h1234, 16'hFFFF, 16'hFFFF, 16'hA000, 16'hFFFF,
                                         16'hFFFF, 16'h0000, 16'hFFFF};
    int boundary;
    int crossings;
    bit readout_clamped [SWEEP_OFFSETS];
    bit readout_left [SWEEP_OFFSETS];
    longint readout_transfer [SWEEP_OFFSETS];
    int readout_boundary;
    int readout_crossings;

    // SP-1: at the reset table a full dose leaves as exactly 0xFFFF without a clamp, on cold and warm cells
    expect_clamped(1'b0, "DOSE_CLAMPED after reset");
    for (int number = 0; number < 8; number++) begin
      queue_shot(1'b0, cell_centre(10 + (number & 1)), cell_centre(10), 16'hFFFF);
    end
    expect_clamped(1'b0, "SP-1: DOSE_CLAMPED after full doses at the reset table");
    input_gap_percent = 30;
    output_stall_percent = 40;
    queue_region(300, 0, 127, 0, 127, 16'hE000, 16'hFFFF, 1'b0);
    expect_clamped(1'b0, "SP-1: DOSE_CLAMPED after 300 doses up to 0xFFFF at the reset table");
    input_gap_percent = 0;
    output_stall_percent = 0;

    // Set by the clamp: one above the exact product at 2.0 and at 1.5
    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    write_register(CTRL_ADDRESS, CTRL_CLEAR);
    write_register(DOSE_TABLE_ADDRESS, 16'hFFFF);
    queue_shot(1'b0, cell_centre(10), cell_centre(10), 16'h8000);
    expect_clamped(1'b0, "DOSE_CLAMPED after 0x8000 at 0xFFFF, exactly 0xFFFF");
    queue_shot(1'b0, cell_centre(10), cell_centre(10), 16'h8001);
    expect_clamped(1'b1, "DOSE_CLAMPED after 0x8001 at 0xFFFF");
    expect_clamped(1'b1, "DOSE_CLAMPED read a second time");
    write_register(STATUS_ADDRESS, 16'h0000);
    expect_clamped(1'b0, "DOSE_CLAMPED after writing 0x0000 to STATUS");
    fill_table(16'hC000);
    queue_shot(1'b0, cell_centre(11), cell_centre(10), 16'hAAAA);
    expect_clamped(1'b0, "DOSE_CLAMPED after 0xAAAA at 1.5, exactly 0xFFFF");
    queue_shot(1'b0, cell_centre(11), cell_centre(10), 16'hAAAB);
    expect_clamped(1'b1, "DOSE_CLAMPED after 0xAAAB at 1.5");
    write_register(STATUS_ADDRESS, STATUS_DOSE_CLAMPED);
    expect_clamped(1'b0, "DOSE_CLAMPED after writing 0x0010 to STATUS");

    // Below the ceiling: each bit of the dose low in turn at 1.0, then traffic at 1.0 and 1.25
    fill_table(16'h8000);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      queue_shot(1'b0, cell_centre(12 + bit_index), cell_centre(10), 16'hFFFF ^ (16'h0001 << bit_index));
      expect_clamped(1'b0, $sformatf("DOSE_CLAMPED after a dose with bit %0d low", bit_index));
    end
    input_gap_percent = 30;
    output_stall_percent = 40;
    queue_region(400, 0, 127, 0, 127, 16'hF000, 16'hFFFF, 1'b0);
    expect_clamped(1'b0, "DOSE_CLAMPED after 400 doses up to 0xFFFF at 1.0");
    fill_table(16'hA000);
    queue_region(300, 0, 127, 0, 127, 16'hCC00, 16'hCCCC, 1'b0);
    expect_clamped(1'b0, "DOSE_CLAMPED after 300 doses up to 0xCCCC at 1.25");
    input_gap_percent = 0;
    output_stall_percent = 0;
    queue_shot(1'b0, cell_centre(50), cell_centre(50), 16'hCCCD);
    expect_clamped(1'b1, "DOSE_CLAMPED after 0xCCCD at 1.25");

    // Only a write to STATUS clears it
    foreach (neighbours[index]) begin
      write_register(neighbours[index], neighbour_data[index]);
      expect_clamped(1'b1, $sformatf("DOSE_CLAMPED after writing 0x%04h to 0x%02h", neighbour_data[index],
                                     neighbours[index]));
    end
    write_register(PLL_CTRL_ADDRESS, 16'h0000);
    write_register(CTRL_ADDRESS, CTRL_CLEAR);
    expect_clamped(1'b1, "DOSE_CLAMPED after PLL_CTRL and CTRL.CLEAR writes");
    write_register(STATUS_ADDRESS, 16'hFFFF);
    expect_clamped(1'b0, "DOSE_CLAMPED after writing 0xFFFF to STATUS");
    wait_core_cycles(100);
    expect_clamped(1'b0, "DOSE_CLAMPED 100 cycles after the clear");

    // Readout mode: a would-be clamp, and a temperature of 0xFFFF
    fill_table(16'hC000);
    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    queue_shot(1'b0, cell_centre(20), cell_centre(30), 16'hFFFF);
    queue_shot(1'b0, cell_centre(20), cell_centre(30), 16'hFFFF);
    queue_readout(30, 20);
    wait_idle("dose clamped heat on the hot cell");
    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    for (int number = 0; number < 32; number++) begin
      queue_shot(1'b0, cell_centre(20), cell_centre(30), 16'hFFFF);
      queue_shot(1'b0, cell_centre(40 + number), cell_centre(60), 16'hFFFF);
    end
    expect_clamped(1'b0, "DOSE_CLAMPED after readout shots at 0xFFFF");
    write_register(CTRL_ADDRESS, 16'h0000);
    queue_readout(30, 20);
    expect_clamped(1'b0, "DOSE_CLAMPED after a zero dose on the hot cell");

    // Held at the port: the bit is set while the shot waits, and a STATUS write then clears it
    hold_at_output(make_shot(1'b0, cell_centre(60), cell_centre(60), CLAMPING_DOSE));
    expect_clamped_held(1'b1, "DOSE_CLAMPED while a clamped shot waits at the port");
    output_held = 1'b0;
    expect_clamped(1'b1, "DOSE_CLAMPED after the waiting shot left");
    write_register(STATUS_ADDRESS, 16'h0000);
    hold_at_output(make_shot(1'b0, cell_centre(61), cell_centre(60), CLAMPING_DOSE));
    expect_clamped_held(1'b1, "DOSE_CLAMPED before a STATUS write with a clamped shot at the port");
    write_register(STATUS_ADDRESS, 16'h0000);
    expect_clamped_held(1'b0, "DOSE_CLAMPED after a STATUS write with a clamped shot at the port");
    output_held = 1'b0;
    expect_clamped(1'b0, "DOSE_CLAMPED after the clamped shot left behind the STATUS write");

    // READOUT of the dose stage picks both the dose field and the bit. Each shot below is held at
    // the port while READOUT changes, and leaves with the field and the bit of its dose stage.
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    hold_at_output(make_shot(1'b0, cell_centre(62), cell_centre(60), CLAMPING_DOSE));
    write_register(CTRL_ADDRESS, 16'h0000);
    expect_clamped_held(1'b0, "DOSE_CLAMPED of a readout shot at the port after READOUT fell");
    output_held = 1'b0;
    expect_clamped(1'b0, "DOSE_CLAMPED after a readout shot that left after READOUT fell");
    hold_at_output(make_shot(1'b0, cell_centre(63), cell_centre(60), CLAMPING_DOSE));
    write_register(CTRL_ADDRESS, CTRL_READOUT);
    expect_clamped_held(1'b1, "DOSE_CLAMPED of a clamped shot at the port after READOUT rose");
    output_held = 1'b0;
    expect_clamped(1'b1, "DOSE_CLAMPED after a clamped shot that left after READOUT rose");
    write_register(CTRL_ADDRESS, 16'h0000);

    // A STATUS read and a STATUS write, each against a clamping shot offered at each offset. A read
    // in the shot's cycle 15 or later sees 1, and a write in its cycle 14 or earlier leaves 1, so
    // the two differ at every offset, and the sweep must carry the shot's cycle 14 across the access.
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_register(STATUS_ADDRESS, 16'h0000);
      access_against_shot(1'b0, STATUS_ADDRESS, 16'h0000, SWEEP_FIRST + offset, read_seen[offset], read_transfer[offset],
                          request, acknowledge);
      expect_clamped(1'b1, $sformatf("DOSE_CLAMPED after a read at offset %0d", SWEEP_FIRST + offset));
      write_register(STATUS_ADDRESS, 16'h0000);
      access_against_shot(1'b1, STATUS_ADDRESS, 16'h0000, SWEEP_FIRST + offset, write_left[offset], write_transfer[offset],
                          request, acknowledge);
      reference.dose_clamped = !read_seen[offset];
      if (write_left[offset] !== !read_seen[offset]) begin
        fail($sformatf("dose clamped offset %0d: a STATUS read saw %0d and a write left %0d", SWEEP_FIRST + offset,
                       read_seen[offset], write_left[offset]));
      end
      if (read_transfer[offset] != read_transfer[0] + offset || write_transfer[offset] != read_transfer[0] + offset) begin
        fail($sformatf("dose clamped offset %0d: the shot left at west cycles %0d and %0d from the aligned edge, expected %0d",
                       SWEEP_FIRST + offset, read_transfer[offset], write_transfer[offset], read_transfer[0] + offset));
      end
      expect_clamped(!read_seen[offset], $sformatf("DOSE_CLAMPED after a write at offset %0d", SWEEP_FIRST + offset));
      write_register(STATUS_ADDRESS, 16'h0000);
    end

    // One crossing, with the access between the request and its acknowledge
    boundary = -1;
    crossings = 0;
    for (int offset = 1; offset < SWEEP_OFFSETS; offset++) begin
      if (write_left[offset] != write_left[offset - 1]) begin
        crossings++;
        boundary = offset;
      end
    end
    if (crossings != 1 || write_left[0] !== 1'b0 || write_left[SWEEP_OFFSETS - 1] !== 1'b1) begin
      fail($sformatf("dose clamped: offsets %0d to %0d cross %0d times from a write that leaves 0 to one that leaves 1",
                     SWEEP_FIRST, SWEEP_FIRST + SWEEP_OFFSETS - 1, crossings));
    end else if (write_transfer[boundary] <= request || write_transfer[boundary] - 1 >= acknowledge) begin
      fail($sformatf("dose clamped: the write met cycle 14 of a shot that left at west cycle %0d, outside its request at %0d and acknowledge at %0d",
                     write_transfer[boundary], request, acknowledge));
    end else begin
      $display("dose clamped: a STATUS write meets the shot's cycle 14 at offset %0d, the shot leaving %0d cycles after the aligned edge (request at %0d, acknowledge at %0d)",
               SWEEP_FIRST + boundary, write_transfer[boundary], request, acknowledge);
    end

    // READOUT written against the same shots. Its write at a core access takes effect for a shot
    // whose cycle 14 comes after that access, and a STATUS write at the same access leaves the set
    // of a shot in cycle 14 itself. The new READOUT therefore first reaches a shot one offset after
    // the STATUS crossing, and the output field and bit 4 of each shot follow the same READOUT.
    // This holds the set to the edge that ends cycle 14, which the crossing alone does not.
    readout_either = 1'b1;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_register(STATUS_ADDRESS, 16'h0000);
      readout_taken = 1'b0;
      access_against_shot(1'b1, CTRL_ADDRESS, CTRL_READOUT, SWEEP_FIRST + offset, readout_clamped[offset],
                          readout_transfer[offset], request, acknowledge);
      readout_left[offset] = readout_taken;
      if (readout_clamped[offset] === readout_taken) begin
        fail($sformatf("dose clamped offset %0d: a READOUT write left the shot's %s field and DOSE_CLAMPED %0d",
                       SWEEP_FIRST + offset, readout_taken ? "temperature" : "dose", readout_clamped[offset]));
      end
      if (readout_transfer[offset] != read_transfer[0] + offset) begin
        fail($sformatf("dose clamped offset %0d: the shot left at west cycle %0d from the aligned edge, expected %0d",
                       SWEEP_FIRST + offset, readout_transfer[offset], read_transfer[0] + offset));
      end
      write_register(CTRL_ADDRESS, 16'h0000);
    end
    readout_either = 1'b0;
    write_register(STATUS_ADDRESS, 16'h0000);
    expect_clamped(1'b0, "DOSE_CLAMPED after the READOUT sweep");

    readout_boundary = -1;
    readout_crossings = 0;
    for (int offset = 1; offset < SWEEP_OFFSETS; offset++) begin
      if (readout_left[offset] != readout_left[offset - 1]) begin
        readout_crossings++;
        readout_boundary = offset;
      end
    end
    if (readout_crossings != 1 || readout_left[0] !== 1'b0 || readout_left[SWEEP_OFFSETS - 1] !== 1'b1) begin
      fail($sformatf("dose clamped: offsets %0d to %0d cross %0d times from a READOUT write that leaves the dose to one that leaves the temperature",
                     SWEEP_FIRST, SWEEP_FIRST + SWEEP_OFFSETS - 1, readout_crossings));
    end else if (crossings == 1 && readout_boundary != boundary + 1) begin
      fail($sformatf("dose clamped: a READOUT write first reaches the shot at offset %0d and a STATUS write first leaves the set at offset %0d, expected one offset apart",
                     SWEEP_FIRST + readout_boundary, SWEEP_FIRST + boundary));
    end else begin
      $display("dose clamped: a READOUT write first reaches the shot's cycle 14 at offset %0d", SWEEP_FIRST + readout_boundary);
    end

    // Core reset idle with the bit set, with a clamped shot held at the port, and in clamping traffic
    queue_shot(1'b0, cell_centre(100), cell_centre(100), CLAMPING_DOSE);
    expect_clamped(1'b1, "DOSE_CLAMPED before an idle core reset");
    core_reset_read_status("idle core reset");
    expect_clamped(1'b0, "DOSE_CLAMPED after an idle core reset");

    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    fill_table(16'hC000);
    hold_at_output(make_shot(1'b0, cell_centre(100), cell_centre(100), CLAMPING_DOSE));
    expect_clamped_held(1'b1, "DOSE_CLAMPED with a clamped shot at the port before a core reset");
    core_reset_read_status("core reset with a clamped shot at the port");
    expect_clamped(1'b0, "DOSE_CLAMPED after a reset that dropped a clamped shot");

    // After the reset the table is 1.0 again, so the rest of the traffic stays at or below 0xFFFF.
    write_register(HEAT_GAIN_ADDRESS, 16'h0000);
    fill_table(16'hC000);
    input_gap_percent = 10;
    output_stall_percent = 20;
    queue_region(600, 0, 127, 0, 127, 16'hB000, 16'hFFFF, 1'b0);
    wait_delivered(shots_delivered + 150, "dose clamped before a core reset in traffic");
    if (!reference.dose_clamped || flight_queue.size() == 0) begin
      fail($sformatf("dose clamped: bit %0d and %0d shots in flight at the core reset", reference.dose_clamped,
                     flight_queue.size()));
    end
    core_reset_read_status("core reset in clamping traffic");
    output_stall_percent = 0;
    expect_clamped(1'b0, "DOSE_CLAMPED after the traffic that followed the core reset");
  endtask

  // HEAT_GAIN AT ISSUE
  // Five heat shots wait behind a step, a step and a clear, or the output credits, the first of
  // them in the dispatcher's candidate register, while the host doubles HEAT_GAIN. All five issue
  // after the acknowledge, so every one of their cells must read the doubled heat.
  localparam int GAIN_SHOTS = 5;
  localparam int GAIN_DOSE = 1000;
  localparam logic [15:0] GAIN_BEFORE = 16'h0100;
  localparam logic [15:0] GAIN_AFTER = 16'h0200;
  localparam int GAIN_SETTLE_CYCLES = 12;  // core cycles for an accepted shot to reach the candidate register

  // One row a round, and one cell in each stripe with the fifth a word along from the first
  function automatic int gain_row(int round);
    return 20 + 10 * round;
  endfunction

  function automatic int gain_column(int number);
    return 8 + STRIPE_COLUMNS * (number % STRIPES) + 4 * (number / STRIPES);
  endfunction

  task automatic wait_accepted(input longint count, input string label);
    int waited;

    waited = 0;
    while (shots_accepted < count && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (shots_accepted < count) begin
      fail($sformatf("%s: only %0d of %0d shots taken", label, shots_accepted, count));
    end
  endtask

  // Each heat cell read back in readout mode, then a dose on the first cell outside it, which the
  // reference takes from the doubled heat
  task automatic check_gain_cells(input int round, input bit with_cleared, input string label);
    int expected;
    int cells;

    expected = (GAIN_DOSE * int'(GAIN_AFTER)) >> 8;
    cells = GAIN_SHOTS + (with_cleared ? 1 : 0);
    set_readout(1'b1);
    captured_outputs.delete();
    capture_outputs = 1'b1;
    for (int number = 0; number < GAIN_SHOTS; number++) begin
      queue_readout(gain_row(round), gain_column(number));
    end
    if (with_cleared) begin
      queue_readout(gain_row(round) + 2, 64);
    end
    wait_idle({label, ", readout"});
    capture_outputs = 1'b0;

    if (captured_outputs.size() != cells) begin
      fail($sformatf("%s: %0d readout shots left, expected %0d", label, captured_outputs.size(), cells));
    end else begin
      for (int number = 0; number < GAIN_SHOTS; number++) begin
        if (int'(captured_outputs[number][38:23]) != expected) begin
          fail($sformatf("%s: cell (%0d, %0d) reads %0d after a dose of %0d, expected %0d (HEAT_GAIN 0x%04h at issue)",
                         label, gain_row(round), gain_column(number), captured_outputs[number][38:23], GAIN_DOSE,
                         expected, GAIN_AFTER));
        end
      end
      if (with_cleared && captured_outputs[GAIN_SHOTS][38:23] != 16'h0000) begin
        fail($sformatf("%s: cell (%0d, 64) of the last shot before the clear reads %0d, expected 0", label,
                       gain_row(round) + 2, captured_outputs[GAIN_SHOTS][38:23]));
      end
    end

    set_readout(1'b0);
    queue_shot(1'b0, cell_centre(gain_column(0)), cell_centre(gain_row(round)), GAIN_DOSE);
    wait_idle({label, ", dose on the first cell"});
  endtask

  // Round 0 holds the shots behind a step, round 1 behind a step and then a CTRL.CLEAR, round 2
  // behind the output credits.
  task automatic gain_round(input int round, input string holder);
    string label;
    longint start;
    longint accepted;
    longint left_at_acknowledge;
    int ahead;
    logic [15:0] status;

    label = {"HEAT_GAIN at issue, held by ", holder};
    wait_idle({label, ", before"});
    write_register(CTRL_ADDRESS, CTRL_CLEAR);
    write_register(HEAT_GAIN_ADDRESS, GAIN_BEFORE);
    start = shots_delivered;
    accepted = shots_accepted;

    // Shots ahead of the five: a last shot, or zero doses that take every credit
    if (round == 2) begin
      output_held = 1'b1;
      ahead = OUT_QUEUE_DEPTH;
      for (int number = 0; number < ahead; number++) begin
        queue_shot(1'b0, cell_centre(2 + STRIPE_COLUMNS * (number % STRIPES) + number / STRIPES),
                   cell_centre(gain_row(round) + 3), 0);
      end
    end else begin
      ahead = 1;
      queue_shot(1'b1, cell_centre(64), cell_centre(gain_row(round) + 2), (round == 1) ? GAIN_DOSE : 0);
    end
    for (int number = 0; number < GAIN_SHOTS; number++) begin
      queue_shot(1'b0, cell_centre(gain_column(number)), cell_centre(gain_row(round)), GAIN_DOSE);
    end
    wait_accepted(accepted + ahead + GAIN_SHOTS, label);
    wait_core_cycles((round == 2) ? 4 * OUT_QUEUE_DEPTH : GAIN_SETTLE_CYCLES);

    write_register(HEAT_GAIN_ADDRESS, GAIN_AFTER);
    left_at_acknowledge = shots_delivered - start;

    // The shots must still have been waiting at the acknowledge
    if (round == 2) begin
      if (shot_out_valid !== 1'b1 || left_at_acknowledge != 0) begin
        fail($sformatf("%s: %0d shots left before the acknowledge, shot_out_valid %b", label, left_at_acknowledge,
                       shot_out_valid));
      end
      output_held = 1'b0;
    end else begin
      read_register(STATUS_ADDRESS, status);
      if (!status[1] || left_at_acknowledge > ahead) begin
        fail($sformatf("%s: STATUS 0x%04h after the acknowledge, %0d shots left before it, expected STEP_BUSY and at most %0d",
                       label, status, left_at_acknowledge, ahead));
      end
    end

    // The clear waits for the step. The port takes one request at a time and acknowledges
    // CTRL.CLEAR once issue resumes, so the gain is written first, while the step still runs.
    if (round == 1) begin
      write_register(CTRL_ADDRESS, CTRL_CLEAR);
    end

    wait_idle(label);
    if (shots_delivered - start != ahead + GAIN_SHOTS) begin
      fail($sformatf("%s: %0d shots left, expected %0d", label, shots_delivered - start, ahead + GAIN_SHOTS));
    end
    check_gain_cells(round, round == 1, label);
  endtask

  task automatic test_gain_at_issue();
    string holders [3] = '{"a step", "a step and a clear", "the output credits"};

    // A sloped first table interval, so that a later dose on a heat cell shows its temperature
    write_register(DOSE_TABLE_ADDRESS + 8'd1, 16'hC000);
    foreach (holders[round]) begin
      gain_round(round, holders[round]);
    end
    write_register(HEAT_GAIN_ADDRESS, GAIN_BEFORE);
  endtask

  // MAX_LATENCY SATURATION
  // A shot that finds the port register free raises shot_out_valid 15 cycles after its issue, so
  // holding shot_out_ready low from there sets its latency exactly. A shot sent into an idle
  // engine issues a fixed number of cycles after its transfer, which the first shot of each hold
  // measures, so the shots queued behind it have exact latencies too. A latency of 65,535 cycles
  // or more reads 0xFFFF.
  localparam int PORT_CYCLES = 15;
  localparam int LATENCY_SPACING = 32;   // core cycles between the transfers of held shots
  localparam int LATENCY_HOLDS = 5;
  localparam int LATENCY_LONG = 66000;
  localparam int LATENCY_HOLD_CYCLES = 40 + 1000 + 65535 + 65536 + LATENCY_LONG;

  task automatic hold_for_latency(input int latency, input int count, input string label);
    longint start;
    longint rise_before;
    longint transfer_cycle;
    longint offset;
    longint accepted [$];
    int expected;
    logic [15:0] value;

    write_register(MAX_LATENCY_ADDRESS, 16'h0000);
    check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, {label, ": MAX_LATENCY after a write"});

    // Shots one at a time, each into an empty buffer, one in each stripe in turn
    output_held = 1'b1;
    start = shots_delivered;
    rise_before = valid_rise_cycle;
    for (int number = 0; number < count; number++) begin
      queue_shot(1'b0, cell_centre(4 + STRIPE_COLUMNS * (number % STRIPES) + number / STRIPES), cell_centre(90),
                 16'h0400);
      wait_accepted(shots_accepted + 1, label);
      accepted.push_back(last_input_cycle);
      wait_core_cycles(LATENCY_SPACING);
    end
    if (valid_rise_cycle == rise_before) begin
      fail($sformatf("%s: no shot reached the output port", label));
      output_held = 1'b0;
      return;
    end
    offset = valid_rise_cycle - PORT_CYCLES - accepted[0];

    // The first shot leaves alone in the cycle that gives its latency
    transfer_cycle = valid_rise_cycle + latency - PORT_CYCLES;
    if (transfer_cycle <= core_cycle + 1) begin
      fail($sformatf("%s: %0d shots took longer to send than the hold", label, count));
    end
    delivery_limit = start + 1;
    ready_from_cycle = transfer_cycle;
    output_held = 1'b0;

    // Then each shot behind it alone, after a write that clears the register
    for (int number = 0; number < count; number++) begin
      if (number > 0) begin
        write_register(MAX_LATENCY_ADDRESS, 16'h0000);
        check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, {label, ": MAX_LATENCY after a write with shots waiting"});
        delivery_limit = start + number + 1;
      end
      wait_delivered(start + number + 1, label);
      if (number == 0 && last_output_cycle != transfer_cycle) begin
        fail($sformatf("%s: the shot left %0d cycles after shot_out_valid rose, expected %0d", label,
                       last_output_cycle - valid_rise_cycle, latency - PORT_CYCLES));
      end
      expected = int'(last_output_cycle - accepted[number] - offset);
      expected = (expected > 16'hFFFF) ? 16'hFFFF : expected;
      wait_core_cycles(4);
      read_register(MAX_LATENCY_ADDRESS, value);
      if (int'(value) != expected) begin
        fail($sformatf("%s: MAX_LATENCY 0x%04h (%0d) after shot %0d of %0d left, expected 0x%04h (%0d)", label,
                       value, value, number + 1, count, expected, expected));
      end
    end
    $display("%s: %0d shots, each issued %0d cycles after its transfer", label, count, offset);
    delivery_limit = 64'sh7FFF_FFFF_FFFF_FFFF;
    ready_from_cycle = 0;
  endtask

  // Holds of one shot and of a full output queue, whose queued shots take every place of it
  task automatic test_latency_saturation();
    int latencies [LATENCY_HOLDS] = '{40, 1000, 65535, 65536, LATENCY_LONG};
    int counts [LATENCY_HOLDS] = '{1, OUT_QUEUE_DEPTH, 1, 1, OUT_QUEUE_DEPTH};
    logic [15:0] value;

    pulse_core_reset("latency saturation", 1'b0);
    check_register(MAX_LATENCY_ADDRESS, 16'h0000, 16'hFFFF, "MAX_LATENCY after a core reset");
    queue_shot(1'b0, cell_centre(4), cell_centre(90), 16'h0400);
    wait_idle("latency with the output ready");
    read_register(MAX_LATENCY_ADDRESS, value);
    if (value != PORT_CYCLES) begin
      fail($sformatf("MAX_LATENCY %0d after one shot with the output ready, expected %0d", value, PORT_CYCLES));
    end
    foreach (latencies[index]) begin
      hold_for_latency(latencies[index], counts[index], $sformatf("hold to a latency of %0d cycles", latencies[index]));
    end
    wait_idle("latency saturation");
  endtask

  // CORE RESET AGAINST A REGISTER ACCESS
  // core_rst_n falls at each point of a sweep across one HEAT_GAIN access, from its request to past
  // its acknowledge. A read that the core did before the reset may return the value before it, and
  // a read that waited returns the reset value after the clear. A write done before the reset is
  // undone by it, and one that waited lands on the reset values.
  localparam int RACE_POINTS = 41;
  localparam real RACE_STEP = 5.0;    // ns between the falls of two accesses
  localparam real RACE_OFFSET = 1.0;  // ns, keeps every fall off the rising ref_clk edges
  localparam real RACE_EDGE_GUARD = 0.05;  // ns kept from a core edge
  localparam logic [15:0] RACE_BEFORE = 16'h225F;
  localparam logic [15:0] RACE_WRITTEN = 16'h5A3C;
  localparam logic [15:0] HEAT_GAIN_RESET = 16'h0100;

  task automatic race_core_reset(input bit write, input real delay, output logic [15:0] value,
                                 output bit acknowledged, output bit before_fall, output bit after_clear);
    logic [15:0] sampled;
    realtime phase;
    bit fallen;

    fallen = 1'b0;
    acknowledged = 1'b0;
    before_fall = 1'b0;
    after_clear = 1'b0;
    value = 16'h0000;
    start_request(write, HEAT_GAIN_ADDRESS, write ? RACE_WRITTEN : 16'h0000);
    fork
      begin
        while (!acknowledged && access_cycles < REGISTER_TIMEOUT) begin
          request_cycle(acknowledged, sampled);
          if (acknowledged) begin
            value = sampled;
            before_fall = !fallen;
            after_clear = ready_since_release;
          end
        end
        end_request();
      end
      begin
        // A fall on a core edge would leave the order of the two to the simulator
        #(delay);
        phase = $realtime - last_core_edge;
        if (phase < RACE_EDGE_GUARD || phase > core_period - RACE_EDGE_GUARD) begin
          #(2.0 * RACE_EDGE_GUARD);
        end
        core_rst_n = 1'b0;
        fallen = 1'b1;
        note_core_reset();
        wait_ref_cycles(3);
        #(ref_period / 4.0);
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_reset_race();
    logic [15:0] value;
    logic [15:0] held;
    bit write;
    bit acknowledged;
    bit before_fall;
    bit after_clear;
    real delay;
    string label;
    int reads_before;
    int reads_after;
    int writes_landed;
    int writes_undone;

    reads_before = 0;
    reads_after = 0;
    writes_landed = 0;
    writes_undone = 0;

    // The reads first, then the writes, each after a write of RACE_BEFORE
    for (int access = 0; access < 2 * RACE_POINTS; access++) begin
      write = (access >= RACE_POINTS);
      delay = RACE_OFFSET + RACE_STEP * real'(access % RACE_POINTS);
      label = $sformatf("HEAT_GAIN %s with core_rst_n falling %0.1f ns after the request", access_kind(write), delay);
      write_register(HEAT_GAIN_ADDRESS, RACE_BEFORE);
      race_core_reset(write, delay, value, acknowledged, before_fall, after_clear);
      if (!acknowledged) begin
        fail($sformatf("%s: no reg_ack within %0d ref cycles", label, REGISTER_TIMEOUT));
      end
      wait_in_ready(label);

      // A read is judged by the value that it returned, a write by the value that it left
      if (write) begin
        read_register(HEAT_GAIN_ADDRESS, held);
        reference.heat_gain = int'(held);
        if (held !== RACE_WRITTEN && held !== HEAT_GAIN_RESET) begin
          fail($sformatf("%s: HEAT_GAIN reads 0x%04h, expected 0x%04h or the reset value 0x%04h", label, held,
                         RACE_WRITTEN, HEAT_GAIN_RESET));
        end else if (acknowledged && before_fall && held !== HEAT_GAIN_RESET) begin
          fail($sformatf("%s: acknowledged before the reset and still held 0x%04h after it", label, held));
        end else if (held === RACE_WRITTEN && !after_clear) begin
          fail($sformatf("%s: landed on the reset values but was acknowledged before the clear finished", label));
        end
        writes_landed += (held === RACE_WRITTEN) ? 1 : 0;
        writes_undone += (held === HEAT_GAIN_RESET) ? 1 : 0;
      end else if (acknowledged) begin
        if (value !== RACE_BEFORE && value !== HEAT_GAIN_RESET) begin
          fail($sformatf("%s: returned 0x%04h, expected 0x%04h or the reset value 0x%04h", label, value, RACE_BEFORE,
                         HEAT_GAIN_RESET));
        end else if (before_fall && value !== RACE_BEFORE) begin
          fail($sformatf("%s: acknowledged before the reset with 0x%04h, expected 0x%04h", label, value, RACE_BEFORE));
        end else if (value === HEAT_GAIN_RESET && !after_clear) begin
          fail($sformatf("%s: returned the reset value before the clear after the reset finished", label));
        end
        reads_before += (value === RACE_BEFORE) ? 1 : 0;
        reads_after += (value === HEAT_GAIN_RESET) ? 1 : 0;
      end
    end

    $display("reset race: %0d reads returned 0x%04h and %0d the reset value, %0d writes landed after the reset and %0d were undone by it",
             reads_before, RACE_BEFORE, reads_after, writes_landed, writes_undone);
    if (reads_before == 0 || reads_after == 0 || writes_landed == 0 || writes_undone == 0) begin
      fail("reset race: the sweep did not cross the acknowledge of both the read and the write");
    end
  endtask

  // MODEL-MADE CASES
  // Each case starts from reset: its register writes, then its shots, whose outputs must equal
  // the case's words and the bench's own reference alike.
  localparam int CASE_WORDS = 8192;
  localparam int CASE_WRITES = 256;

  logic [64:0] case_inputs [CASE_WORDS];   // bit 64 marks an entry the file did not fill
  logic [64:0] case_outputs [CASE_WORDS];
  logic [24:0] case_writes [CASE_WRITES];
  string cases_directory;

  function automatic bit file_exists(string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic run_case(input string name);
    string stem;
    int inputs;
    int outputs;
    int writes;
    longint start;

    stem = {cases_directory, "/", name};
    if (!file_exists({stem, ".regs.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})) begin
      fail($sformatf("vectors: case %s is missing a file", name));
      return;
    end
    foreach (case_inputs[index]) begin
      case_inputs[index] = {1'b1, 64'h0};
      case_outputs[index] = {1'b1, 64'h0};
    end
    foreach (case_writes[index]) begin
      case_writes[index] = {1'b1, 24'h0};
    end
    $readmemh({stem, ".regs.hex"}, case_writes);
    $readmemh({stem, ".in.hex"}, case_inputs);
    $readmemh({stem, ".out.hex"}, case_outputs);
    writes = 0;
    while (writes < CASE_WRITES && !case_writes[writes][24]) begin
      writes++;
    end
    inputs = 0;
    while (inputs < CASE_WORDS && !case_inputs[inputs][64]) begin
      inputs++;
    end
    outputs = 0;
    while (outputs < CASE_WORDS && !case_outputs[outputs][64]) begin
      outputs++;
    end
    if (inputs == 0 || inputs != outputs) begin
      fail($sformatf("vectors: case %s has %0d inputs and %0d outputs", name, inputs, outputs));
      return;
    end

    pulse_core_reset({"vectors ", name}, 1'b0);
    wait_idle({"vectors before ", name});
    for (int index = 0; index < writes; index++) begin
      write_register(case_writes[index][23:16], case_writes[index][15:0]);
    end
    start = shots_delivered;
    for (int index = 0; index < inputs; index++) begin
      send_queue.push_back(case_inputs[index][63:0]);
      case_expected.push_back(case_outputs[index][63:0]);
    end
    wait_idle({"vectors ", name});
    $display("vectors: case %s, %0d register writes, %0d shots", name, writes, shots_delivered - start);
  endtask

  task automatic test_vectors();
    string names [11] = '{"defaults", "random_mix", "stripe_boundary", "back_to_back", "edge_step", "readout_edges",
                          "saturation", "dose_table", "pending_deposit", "dose_clamped", "dose_clamped_readout"};
    bit model_clamped [11] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};  // STATUS[4] at the end
    logic [15:0] status;

    foreach (names[index]) begin
      // The pending-deposit case needs its shots issued back to back, so it runs unthrottled.
      input_gap_percent = (names[index] == "pending_deposit") ? 0 : 10 * (index % 8);
      output_stall_percent = (names[index] == "pending_deposit") ? 0 : 5 * (index % 8);
      run_case(names[index]);
      read_register(STATUS_ADDRESS, status);
      if (status[4] !== model_clamped[index] || reference.dose_clamped != model_clamped[index]) begin
        fail($sformatf("vectors: case %s ends with STATUS 0x%04h and the bench's reference at %0d, the model at %0d",
                       names[index], status, reference.dose_clamped, model_clamped[index]));
      end
    end
    input_gap_percent = 0;
    output_stall_percent = 0;
  endtask

  // CLOCKS
  // The first edge waits a moment so that the main sequence has read the period.
  initial begin
    ref_clk = 1'b0;
    #(1ps);
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // The scan clock runs only in test mode and stops low.
  initial begin
    forever begin
      scan_stopped = 1'b1;
      wait (scan_running);
      scan_stopped = 1'b0;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  // WATCHDOG
  // The longest run but latency_saturation takes about 6,600 reference cycles. That one adds its
  // holds of the output, which count core cycles.
  localparam int WATCHDOG_REF_CYCLES = 25000;

  int watchdog_ref_cycles = 0;  // set by the main sequence once it has read the run

  initial begin
    wait (watchdog_ref_cycles > 0);
    repeat (watchdog_ref_cycles) @(posedge ref_clk);
    fail($sformatf("watchdog: the run took more than %0d reference cycles", watchdog_ref_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic bit period_near(realtime measured, realtime expected);
    return measured >= expected * (1.0 - CLOCK_TOLERANCE) && measured <= expected * (1.0 + CLOCK_TOLERANCE);
  endfunction

  // MAIN SEQUENCE
  initial begin
    realtime required_period;

    if (!$value$plusargs("period_ns=%f", ref_period)) begin
      ref_period = 40.0;
    end
    // The top is judged with the reference period, the partition with its own clock. That
    // clock is the core clock, which the PLL makes at OUT_DIV / FB_DIV of the reference period.
    if (ref_period < CORE_PERIOD_BOUND) begin
      ref_period = ref_period * real'(FB_DIV) / real'(OUT_DIV);
    end
    core_period = ref_period * real'(OUT_DIV) / real'(FB_DIV);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_directory)) begin
      cases_directory = "tests/cases";
    end
    watchdog_ref_cycles = WATCHDOG_REF_CYCLES;
    if (test_name == "latency_saturation") begin
      watchdog_ref_cycles += $rtoi(real'(LATENCY_HOLD_CYCLES) * core_period / ref_period);
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    gap_state = 64'hD1B5_4A32_D192_ED03 ^ {32'h0, seed};
    stall_state = 64'h94D0_49BB_1331_11EB ^ {32'h0, seed};
    reference = new();

    failures = 0;
    core_cycle = 0;
    shot_serial = 0;
    offer_open = 1'b0;
    input_gap_percent = 0;
    output_stall_percent = 0;
    shots_accepted = 0;
    shots_delivered = 0;
    first_input_cycle = 0;
    last_input_cycle = 0;
    last_output_cycle = 0;
    previous_was_last = 1'b0;
    input_transfers_window = 0;
    output_transfers_window = 0;
    stability_armed = 1'b0;
    previous_out_valid = 1'b0;
    previous_out_ready = 1'b0;
    previous_out_data = 64'h0;
    release_watch = 1'b0;
    release_low_cycles = 0;
    ready_since_release = 1'b0;
    clear_pending = 1'b0;
    clear_applied_at = -1;
    mark_index = -1;
    mark_cycle = 0;
    output_held = 1'b0;
    held_settled = 1'b0;
    ready_from_cycle = 0;
    delivery_limit = 64'sh7FFF_FFFF_FFFF_FFFF;
    valid_rise_cycle = -1;
    capture_outputs = 1'b0;
    offer_from_cycle = 0;
    accepted_at_release = 1'b0;
    ready_low_run = 0;
    ready_long_drops = 0;
    release_timed = 1'b0;
    release_shortest = 1 << 30;
    release_longest = 0;
    last_core_edge = 0;
    shortest_core_period = 1.0e9;
    longest_core_gap = 0;
    west_cycle = 0;
    last_west_edge = 0;
    shortest_west_period = 1.0e9;
    last_core_fall = 0;
    last_west_fall = 0;
    previous_ack = 1'b0;
    ref_watch = 1'b0;
    core_watch = 1'b0;
    access_cycles = 0;
    after_ref_reset = 1'b0;
    test_mode_traffic = 1'b0;
    test_mode_outputs = 0;
    functional_edges = 0;
    scan_running = 1'b0;

    shot_in_valid = 1'b0;
    shot_in_data = 64'h0;
    shot_out_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 16'h0000;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'h0;

    // Both resets asserted with an edge, then released apart from any clock edge
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    #(1ns);
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    wait_ref_cycles(4);
    #(ref_period / 4.0);
    ref_rst_n = 1'b1;
    wait_ref_cycles(2);
    ref_watch = 1'b1;

    // LOCK is low from the start, so the core reset may show no edge in simulation. The
    // core reset is held until the PLL runs, and outputs are judged once it has acted.
    wait_core_cycles(4);
    core_watch = 1'b1;
    wait_core_cycles(4);
    #(core_period * 0.22);
    core_rst_n = 1'b1;
    release_watch = 1'b1;
    release_timed = 1'b1;
    release_low_cycles = 0;
    wait_in_ready("start-up");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "regs": begin
        test_regs();
        test_diffusion_limit();
      end
      "readout": test_readout();
      "boundary": test_boundary();
      "vectors": test_vectors();
      "diffusion_limit": test_diffusion_limit();
      "held_resets": test_held_resets();
      "dose_clamped": test_dose_clamped();
      "gain_at_issue": test_gain_at_issue();
      "latency_saturation": test_latency_saturation();
      "reset_race": test_reset_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    if (send_queue.size() != 0 || flight_queue.size() != 0) begin
      fail($sformatf("%0d shots never delivered", send_queue.size() + flight_queue.size()));
    end
    $display("core clock %0.3f ns, core_clk_out_in %0.3f ns, reference %0.3f ns, FB_DIV %0d, OUT_DIV %0d",
             shortest_core_period, shortest_west_period, ref_period, FB_DIV, OUT_DIV);
    if (shots_delivered > 0 && !period_near(shortest_core_period, core_period)) begin
      fail($sformatf("core_clk_out period %0.3f ns, expected %0.3f ns (reference %0.3f ns x %0d / %0d)",
                     shortest_core_period, core_period, ref_period, OUT_DIV, FB_DIV));
    end
    if (shots_delivered > 0 && !period_near(shortest_west_period, core_period)) begin
      fail($sformatf("core_clk_out_in period %0.3f ns, expected %0.3f ns (reference %0.3f ns x %0d / %0d)",
                     shortest_west_period, core_period, ref_period, OUT_DIV, FB_DIV));
    end

    // The header's dividers must give the requirement's clock
    required_period = ref_period / REQUIRED_CORE_RATIO;
    if (shots_delivered > 0 && !period_near(shortest_core_period, required_period)) begin
      fail($sformatf("core_clk_out period %0.3f ns, the requirement's is %0.3f ns (reference %0.3f ns / %0.1f)",
                     shortest_core_period, required_period, ref_period, REQUIRED_CORE_RATIO));
    end
    if (shots_delivered > 0 && !period_near(shortest_west_period, required_period)) begin
      fail($sformatf("core_clk_out_in period %0.3f ns, the requirement's is %0.3f ns (reference %0.3f ns / %0.1f)",
                     shortest_west_period, required_period, ref_period, REQUIRED_CORE_RATIO));
    end
    if (ready_long_drops > 3) begin
      fail($sformatf("shot_in_ready was low beyond %0d cycles in a row %0d times while the buffer had room",
                     READY_LOW_LIMIT, ready_long_drops));
    end
    if (release_longest > 0) begin
      $display("clear after a core reset: shot_in_ready rose %0d to %0d cycles after the release, clear %0d cycles",
               release_shortest, release_longest, CLEAR_LENGTH);
    end
    $display("shots delivered %0d, core cycles %0d", shots_delivered, core_cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
