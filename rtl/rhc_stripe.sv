// Partition holding one 32-column stripe of the temperature grid in its banks.
module rhc_stripe
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [7:0]  cmd_row,
  input  logic [4:0]  cmd_fy,
  input  logic [5:0]  cmd_col,
  input  logic [4:0]  cmd_fx,
  input  logic [15:0] cmd_heat,
  output logic        sum_valid,
  output logic [25:0] sum_value,

  input  logic        step_start,
  input  logic        step_clear,
  output logic        step_done,

  output logic        edge_lo_out_valid,
  output logic [15:0] edge_lo_out_data,
  output logic        edge_hi_out_valid,
  output logic [15:0] edge_hi_out_data,
  input  logic        edge_lo_in_valid,
  input  logic [15:0] edge_lo_in_data,
  input  logic        edge_hi_in_valid,
  input  logic [15:0] edge_hi_in_data,

  input  logic [7:0]  cfg_diffusion,

  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // INPUT REGISTERS
  logic        cmd_valid_q;
  logic [7:0]  cmd_row_q;
  logic [4:0]  cmd_fy_q;
  logic [5:0]  cmd_col_q;
  logic [4:0]  cmd_fx_q;
  logic [15:0] cmd_heat_q;
  logic        step_start_q;
  logic        step_clear_q;
  logic        edge_lo_in_valid_q;
  logic [15:0] edge_lo_in_data_q;
  logic        edge_hi_in_valid_q;
  logic [15:0] edge_hi_in_data_q;
  logic [7:0]  cfg_diffusion_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      step_start_q <= 1'b0;
      step_clear_q <= 1'b0;
      edge_lo_in_valid_q <= 1'b0;
      edge_hi_in_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      step_start_q <= step_start;
      step_clear_q <= step_clear;
      edge_lo_in_valid_q <= edge_lo_in_valid;
      edge_hi_in_valid_q <= edge_hi_in_valid;
    end
  end

  // Each field register loads only with its valid, and the diffusion factor only with a
  // step start, since nothing reads them in other cycles.
  logic cmd_clk;
  logic edge_lo_clk;
  logic edge_hi_clk;
  logic cfg_clk;

  rhc_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  rhc_clock_gate u_edge_lo_gate (
    .clk         (clk),
    .enable      (edge_lo_in_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_lo_clk)
  );

  rhc_clock_gate u_edge_hi_gate (
    .clk         (clk),
    .enable      (edge_hi_in_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_hi_clk)
  );

  rhc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (step_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_row_q <= cmd_row;
    cmd_fy_q <= cmd_fy;
    cmd_col_q <= cmd_col;
    cmd_fx_q <= cmd_fx;
    cmd_heat_q <= cmd_heat;
  end

  always_ff @(posedge edge_lo_clk) begin
    edge_lo_in_data_q <= edge_lo_in_data;
  end

  always_ff @(posedge edge_hi_clk) begin
    edge_hi_in_data_q <= edge_hi_in_data;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_diffusion_q <= cfg_diffusion;
  end

  // SHOT PIPELINE
  logic [BANKS-1:0]             read_enable;
  logic [BANK_ADDRESS_BITS-1:0] read_address [BANKS];
  logic [BANK_ADDRESS_BITS-1:0] forward_address [BANKS];
  logic [63:0]                  forward_data [BANKS];
  logic [BANKS-1:0]             deposit_valid;
  logic [BANK_ADDRESS_BITS-1:0] deposit_address;
  logic [1:0]  deposit_lane;
  logic [15:0] deposit_data;

  rhc_shot_unit u_shot_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid_q),
    .cmd_row         (cmd_row_q),
    .cmd_fy          (cmd_fy_q),
    .cmd_col         (cmd_col_q),
    .cmd_fx          (cmd_fx_q),
    .cmd_heat        (cmd_heat_q),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .forward_address (forward_address),
    .forward_data    (forward_data),
    .deposit_valid   (deposit_valid),
    .deposit_address (deposit_address),
    .deposit_lane    (deposit_lane),
    .deposit_data    (deposit_data),
    .sum_valid       (sum_valid),
    .sum_value       (sum_value)
  );

  // DIFFUSION AND CLEAR
  logic [BANKS-1:0]             sweep_enable;
  logic [BANKS-1:0]             sweep_write;
  logic [BANK_ADDRESS_BITS-1:0] sweep_address [BANKS];
  logic [63:0]                  sweep_data;
  logic                         clear_enable;
  logic [BANK_ADDRESS_BITS-1:0] clear_address;
  logic [63:0]                  capture_data [BANKS];
  logic        stencil_busy;

  rhc_stencil u_stencil (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .step_start        (step_start_q),
    .step_clear        (step_clear_q),
    .cfg_diffusion     (cfg_diffusion_q),
    .sweep_enable      (sweep_enable),
    .sweep_write       (sweep_write),
    .sweep_address     (sweep_address),
    .sweep_data        (sweep_data),
    .clear_enable      (clear_enable),
    .clear_address     (clear_address),
    .capture_data      (capture_data),
    .edge_lo_in_valid  (edge_lo_in_valid_q),
    .edge_lo_in_data   (edge_lo_in_data_q),
    .edge_hi_in_valid  (edge_hi_in_valid_q),
    .edge_hi_in_data   (edge_hi_in_data_q),
    .edge_lo_out_valid (edge_lo_out_valid),
    .edge_lo_out_data  (edge_lo_out_data),
    .edge_hi_out_valid (edge_hi_out_valid),
    .edge_hi_out_data  (edge_hi_out_data),
    .step_done         (step_done),
    .busy              (stencil_busy)
  );

  // BANKS
  logic history_clear;

  assign history_clear = step_start_q | step_clear_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rhc_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .read_enable     (read_enable[bank]),
      .read_address    (read_address[bank]),
      .forward_address (forward_address[bank]),
      .sweep_enable    (sweep_enable[bank]),
      .sweep_write     (sweep_write[bank]),
      .sweep_address   (sweep_address[bank]),
      .sweep_data      (sweep_data),
      .clear_enable    (clear_enable),
      .clear_address   (clear_address),
      .deposit_valid   (deposit_valid[bank]),
      .deposit_address (deposit_address),
      .deposit_lane    (deposit_lane),
      .deposit_data    (deposit_data),
      .history_clear   (history_clear),
      .capture_data    (capture_data[bank]),
      .forward_data    (forward_data[bank])
    );
  end

  // SCAN
  // The chains are stitched after synthesis, which rewires these outputs.
  assign scan_out = 2'b00;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_valid_q && stencil_busy))
        else $error("rhc_stripe: shot command during a step or clear");
    end
  end

endmodule
