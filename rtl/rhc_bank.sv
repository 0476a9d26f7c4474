// One grid bank with its port arbitration, read capture, pending deposit and forwarding.
module rhc_bank
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        read_enable,      // shot read at the next edge
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  input  logic [BANK_ADDRESS_BITS-1:0] forward_address,  // address of the shot read now in capture_data

  input  logic        sweep_enable,     // stencil access at the next edge
  input  logic        sweep_write,
  input  logic [BANK_ADDRESS_BITS-1:0] sweep_address,
  input  logic [63:0] sweep_data,

  input  logic        clear_enable,     // zero one word at the next edge
  input  logic [BANK_ADDRESS_BITS-1:0] clear_address,

  input  logic        deposit_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] deposit_address,
  input  logic [1:0]  deposit_lane,
  input  logic [15:0] deposit_data,
  input  logic        history_clear,    // a step or clear starts

  output logic [63:0] capture_data,     // word read at the previous edge
  output logic [63:0] forward_data      // capture_data with the last two deposits merged in
);

  // DEPOSIT HISTORY
  logic        newer_valid;
  logic        newer_written;
  logic [BANK_ADDRESS_BITS-1:0] newer_address;
  logic [1:0]  newer_lane;
  logic [15:0] newer_data;
  logic        older_valid;
  logic [BANK_ADDRESS_BITS-1:0] older_address;
  logic [1:0]  older_lane;
  logic [15:0] older_data;

  logic deposit_pending;
  logic port_free;
  logic write_deposit;

  // A partition takes a shot at most every other cycle, so the bank is free in
  // the cycle after each read and a deposit is always written before the next
  // one arrives. Only the newer entry is ever pending; the older one is kept
  // for forwarding alone.
  assign deposit_pending = newer_valid & ~newer_written;
  assign port_free = ~read_enable & ~sweep_enable & ~clear_enable;
  assign write_deposit = port_free & deposit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid <= 1'b0;
      newer_written <= 1'b0;
      older_valid <= 1'b0;
    end else if (history_clear) begin
      newer_valid <= 1'b0;
      older_valid <= 1'b0;
    end else if (deposit_valid) begin
      older_valid <= newer_valid;
      newer_valid <= 1'b1;
      newer_written <= 1'b0;
    end else if (write_deposit) begin
      newer_written <= 1'b1;
    end
  end

  logic history_clk;

  rhc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (deposit_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    older_address <= newer_address;
    older_lane <= newer_lane;
    older_data <= newer_data;
    newer_address <= deposit_address;
    newer_lane <= deposit_lane;
    newer_data <= deposit_data;
  end

  // MACRO PORT
  logic        macro_enable;
  logic        macro_write;
  logic [BANK_ADDRESS_BITS-1:0] macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic [63:0] macro_read_data;

  // The shot read arrives last, so it takes the final mux level. Write data and mask
  // matter only for writes and ignore it.
  assign macro_enable = read_enable | clear_enable | sweep_enable | deposit_pending;
  assign macro_write = clear_enable | (sweep_enable & sweep_write) | write_deposit;

  always_comb begin
    if (read_enable) begin
      macro_address = read_address;
    end else if (clear_enable) begin
      macro_address = clear_address;
    end else if (sweep_enable) begin
      macro_address = sweep_address;
    end else begin
      macro_address = newer_address;
    end
  end

  always_comb begin
    if (clear_enable) begin
      macro_write_data = '0;
      macro_write_mask = '1;
    end else if (sweep_enable) begin
      macro_write_data = sweep_data;
      macro_write_mask = '1;
    end else begin
      macro_write_data = {4{newer_data}};
      for (int lane = 0; lane < 4; lane++) begin
        macro_write_mask[16 * lane +: 16] = {16{newer_lane == lane[1:0]}};
      end
    end
  end

`ifdef RHC_TWO_BANKS
  rhc_sram_512x64 u_sram (
`else
  rhc_sram_256x64 u_sram (
`endif
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask (macro_write_mask),
    .read_data  (macro_read_data)
  );

  // READ CAPTURE
  // The macro's output arrives late in the cycle, so it is registered with no logic in front.
  // The capture loads only in the cycle after a read, and holds the word otherwise.
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable | (sweep_enable & ~sweep_write);
    end
  end

  rhc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= macro_read_data;
  end

  // FORWARDING
  logic newer_match;
  logic older_match;

  assign newer_match = newer_valid & (newer_address == forward_address);
  assign older_match = older_valid & (older_address == forward_address);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (newer_match && (newer_lane == lane[1:0])) begin
        forward_data[16 * lane +: 16] = newer_data;
      end else if (older_match && (older_lane == lane[1:0])) begin
        forward_data[16 * lane +: 16] = older_data;
      end else begin
        forward_data[16 * lane +: 16] = capture_data[16 * lane +: 16];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(deposit_valid && !history_clear && deposit_pending && !write_deposit))
        else $error("rhc_bank: deposit arrived before the previous one was written");
      assert (!(history_clear && (deposit_pending || deposit_valid)))
        else $error("rhc_bank: step or clear started with a deposit unwritten");
      assert (!(read_enable && (sweep_enable || clear_enable)))
        else $error("rhc_bank: shot read during a step or clear");
    end
  end

endmodule
