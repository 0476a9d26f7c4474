// Shot queue of 1,024 entries in four macros, with a registered head for the dispatcher.
module rhc_shot_buffer
  import rhc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  accept_enable,  // low until the clear after reset has finished

  input  logic                  shot_in_valid,
  output logic                  shot_in_ready,
  input  logic [SHOT_BITS-1:0]  shot_in_data,

  output logic                  head_valid,
  output logic [SHOT_BITS-1:0]  head_data,
  input  logic                  head_take,

  output logic                  empty
);

  localparam int MACROS = 4;

  localparam int SKID_DEPTH = 3;  // entries, each in the slot of its own macro

  // INPUT REGISTERS
  logic                 port_valid;     // transfer taken at the last edge
  logic [SHOT_BITS-1:0] port_data;      // plain register on the input pins
  logic [SHOT_BITS-1:0] skid_data [MACROS];
  logic [1:0]           skid_fill;      // macro of the next entry into the skid queue
  logic [2:0]           skid_count;
  logic [2:0]           skid_count_next;
  logic                 input_transfer;

  // QUEUE POINTERS
  logic [10:0] write_pointer;   // entries written into the macros
  logic [10:0] read_pointer;    // entries read out of the macros
  logic [10:0] macro_count;
  logic [2:0]  prefetch_count;  // entries read and not yet in the head
  logic [1:0]  head_slot;       // capture slot of the next entry for the head

  // MACRO ACCESS
  logic                 read_go;
  logic                 write_go;
  logic [MACROS-1:0]    macro_enable;
  logic [MACROS-1:0]    macro_write;
  logic [7:0]           macro_address [MACROS];
  logic [SHOT_BITS-1:0] macro_read_data [MACROS];
  logic [MACROS-1:0]    read_issued;

  // CAPTURE AND HEAD
  logic [SHOT_BITS-1:0] capture_data [MACROS];
  logic [MACROS-1:0]    capture_valid;
  logic                 head_move;

  assign input_transfer = shot_in_valid & shot_in_ready;
  assign macro_count = write_pointer - read_pointer;

  // A read goes ahead whenever an entry waits in the macros and a capture slot is free.
  assign read_go = (macro_count != 11'd0) & (prefetch_count != 3'd4);

  // The read wins a macro conflict, so the write waits one cycle.
  assign write_go = (skid_count != 3'd0)
                  & ~macro_count[10]
                  & ~(read_go & (read_pointer[1:0] == write_pointer[1:0]));

  assign skid_count_next = skid_count + {2'b00, port_valid} - {2'b00, write_go};

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      macro_enable[k] = (read_go & (read_pointer[1:0] == k[1:0])) | (write_go & (write_pointer[1:0] == k[1:0]));
      macro_write[k] = ~(read_go & (read_pointer[1:0] == k[1:0]));
      macro_address[k] = macro_write[k] ? write_pointer[9:2] : read_pointer[9:2];
    end
  end

  // INPUT SIDE
  // The pins go straight into plain registers, and the skid queue is filled from
  // them a cycle later; ready leaves room for the transfer still in that stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_count <= 3'd0;
      shot_in_ready <= 1'b0;
      write_pointer <= 11'd0;
      skid_fill <= 2'd0;
    end else begin
      port_valid <= input_transfer;
      skid_count <= skid_count_next;
      if (port_valid) begin
        skid_fill <= skid_fill + 2'd1;
      end
      shot_in_ready <= accept_enable & ((skid_count_next + {2'b00, input_transfer}) < 3'd3);
      if (write_go) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_data <= shot_in_data;
  end

  // SKID QUEUE
  // Entry n waits in slot (n & 3), which drives the write data of macro (n & 3)
  // alone. The queue holds at most three entries, so a slot is free again
  // before its next entry arrives, and each macro's data pins change only
  // ahead of its own writes.
  logic [MACROS-1:0] skid_clock;

  for (genvar k = 0; k < MACROS; k++) begin : g_skid
    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & (skid_fill == k[1:0])),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[k])
    );

    logic [SHOT_BITS-1:0] entry;

    always_ff @(posedge skid_clock[k]) begin
      entry <= port_data;
    end

    assign skid_data[k] = entry;
  end

  // MACROS
  logic [MACROS-1:0] capture_clock;

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    rhc_sram_256x64 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (macro_enable[k]),
      .write      (macro_write[k]),
      .address    (macro_address[k]),
      .write_data (skid_data[k]),
      .write_mask ({SHOT_BITS{1'b1}}),
      .read_data  (macro_read_data[k])
    );

    // Read data goes straight into the capture flop, which loads only in the
    // cycle after a read of its macro and keeps the entry until the head takes it.
    rhc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[k])
    );

    logic [SHOT_BITS-1:0] capture;

    always_ff @(posedge capture_clock[k]) begin
      capture <= macro_read_data[k];
    end

    assign capture_data[k] = capture;
  end

  // PREFETCH
  assign head_move = capture_valid[head_slot] & (~head_valid | head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 11'd0;
      read_issued <= '0;
      capture_valid <= '0;
      prefetch_count <= 3'd0;
      head_slot <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      for (int k = 0; k < MACROS; k++) begin
        read_issued[k] <= read_go & (read_pointer[1:0] == k[1:0]);
        if (read_issued[k]) begin
          capture_valid[k] <= 1'b1;
        end else if (head_move & (head_slot == k[1:0])) begin
          capture_valid[k] <= 1'b0;
        end
      end
      if (read_go) begin
        read_pointer <= read_pointer + 11'd1;
      end
      prefetch_count <= prefetch_count + {2'b00, read_go} - {2'b00, head_move};
      if (head_move) begin
        head_slot <= head_slot + 2'd1;
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic head_clock;

  rhc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_move),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= capture_data[head_slot];
  end

  assign empty = ~port_valid & (skid_count == 3'd0) & (macro_count == 11'd0) & (prefetch_count == 3'd0) & ~head_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_take && !head_valid)) else $error("shot buffer: head taken while empty");
      assert (!(read_issued[head_slot] && head_move)) else $error("shot buffer: capture slot overwritten");
      assert (macro_count <= 11'd1024) else $error("shot buffer: queue overflow");
      assert (skid_count <= 3'(SKID_DEPTH)) else $error("shot buffer: input queue overflow");
    end
  end

endmodule
