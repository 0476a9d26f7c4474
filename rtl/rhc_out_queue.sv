// Output queue of shot time stamps with a registered port stage, credit return and the latency record.
module rhc_out_queue
  import rhc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [15:0]           in_dose,       // corrected dose field of the arriving shot
  input  logic [SHOT_BITS-1:0]  shot_word,     // word of the oldest shot not yet in the port register
  output logic                  word_release,  // the port register takes that shot at this edge
  output logic [$clog2(OUT_QUEUE_DEPTH-1):0] queue_count,  // shots waiting behind the port register

  output logic                  shot_out_valid,
  input  logic                  shot_out_ready,
  output logic [SHOT_BITS-1:0]  shot_out_data,

  output logic                  credit_return,
  input  logic                  max_latency_clear,
  output logic [15:0]           max_latency
);

  // The port register is one of the queue's places, so the array holds one entry less.
  localparam int ENTRIES = OUT_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);
  localparam logic [15:0] ENTRY_CYCLE = 16'd14;  // cycle after issue in which a shot is written

  // TIME STAMPS
  logic [15:0] cycle_count;
  logic [15:0] entry_stamp;

  assign entry_stamp = cycle_count - ENTRY_CYCLE;

  // QUEUE STATE
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    transfer;
  logic                    port_free;
  logic                    pop;
  logic                    push;
  logic [15:0]             out_stamp;

  assign transfer = shot_out_valid & shot_out_ready;
  assign port_free = ~shot_out_valid | shot_out_ready;
  assign pop = port_free & (count != '0);
  assign push = in_valid & ~(port_free & (count == '0));

  assign queue_count = count;

  // ENTRIES
  // A waiting shot's word, new dose field included, stays in the dose scaling's
  // store until the port register takes it, so an entry holds only its stamp.
  logic [15:0]          entry_time [ENTRIES];
  logic [ENTRIES-1:0]   entry_clock;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [15:0] time_stamp;

    always_ff @(posedge entry_clock[e]) begin
      time_stamp <= entry_stamp;
    end

    assign entry_time[e] = time_stamp;
  end

  // POINTERS AND PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      shot_out_valid <= 1'b0;
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
      if (port_free) begin
        shot_out_valid <= (count != '0) | in_valid;
      end
    end
  end

  // SATURATION
  // The 16-bit difference of stamp and count wraps for a shot held 65,536
  // cycles or more. A difference of 0 therefore means a wrap, since no shot
  // leaves within 14 cycles of its issue. Each place keeps a flag, set in the
  // first wrap, and a flagged latency reads 0xFFFF.
  logic [ENTRIES-1:0] entry_expired;
  logic [ENTRIES-1:0] entry_expires;
  logic               out_expired;
  logic               out_expires;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_expiry
    assign entry_expires[e] = (entry_time[e] == cycle_count);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_expired[e] <= 1'b0;
      end else if (push && (write_pointer == POINTER_BITS'(e))) begin
        entry_expired[e] <= 1'b0;
      end else if (entry_expires[e]) begin
        entry_expired[e] <= 1'b1;
      end
    end
  end

  // HEAD OF THE ARRAY
  logic [15:0] head_time;
  logic        head_expired;

  always_comb begin
    head_time = '0;
    head_expired = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head_time = entry_time[e];
        head_expired = entry_expired[e] | entry_expires[e];
      end
    end
  end

  // The port register takes the head, or else an arriving shot straight away. Either
  // is the oldest shot not yet sent, so its word is the one that the store offers.
  assign word_release = pop | (port_free & in_valid);

  always_ff @(posedge clk) begin
    if (pop) begin
      shot_out_data <= shot_word;
      out_stamp <= head_time;
    end else if (port_free & in_valid) begin
      // The store takes this shot's new dose only at this edge
      shot_out_data <= {shot_word[63:39], in_dose, shot_word[22:0]};
      out_stamp <= entry_stamp;
    end
  end

  assign out_expires = shot_out_valid & (out_stamp == cycle_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_expired <= 1'b0;
    end else if (pop) begin
      out_expired <= head_expired;
    end else if (port_free & in_valid) begin
      out_expired <= 1'b0;
    end else if (out_expires) begin
      out_expired <= 1'b1;
    end
  end

  // CREDIT RETURN AND LATENCY
  logic        transfer_q;
  logic [15:0] latency_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      transfer_q <= 1'b0;
      max_latency <= 16'd0;
    end else begin
      credit_return <= transfer;
      transfer_q <= transfer;
      if (max_latency_clear) begin
        max_latency <= 16'd0;
      end else if (transfer_q && (latency_q > max_latency)) begin
        max_latency <= latency_q;
      end
    end
  end

  // The stamp holds the issue cycle, so the difference is the latency in the transfer cycle.
  always_ff @(posedge clk) begin
    latency_q <= (out_expired | out_expires) ? 16'hFFFF : cycle_count - out_stamp;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == (POINTER_BITS+1)'(ENTRIES))) else $error("output queue: push into a full queue");
    end
  end

endmodule
