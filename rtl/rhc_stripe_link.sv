// Repeater stages between the top logic and the partitions, and the edge column relay.
module rhc_stripe_link
  import rhc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // FROM THE DISPATCHER AND REGISTERS
  input  logic [STRIPES-1:0]                     cmd_valid,
  input  logic [7:0]                             cmd_row,
  input  logic [4:0]                             cmd_fy,
  input  logic [7:0]                             cmd_column,
  input  logic [4:0]                             cmd_fx,
  input  logic [15:0]                            cmd_heat,
  input  logic                                   step_start,
  input  logic                                   step_clear,
  input  logic [7:0]                             cfg_diffusion,

  // TO THE PARTITIONS
  output logic [STRIPES-1:0]                     stripe_cmd_valid,
  output logic [STRIPES-1:0][7:0]                stripe_cmd_row,
  output logic [STRIPES-1:0][4:0]                stripe_cmd_fy,
  output logic [STRIPES-1:0][5:0]                stripe_cmd_col,
  output logic [STRIPES-1:0][4:0]                stripe_cmd_fx,
  output logic [STRIPES-1:0][15:0]               stripe_cmd_heat,
  output logic [STRIPES-1:0]                     stripe_step_start,
  output logic [STRIPES-1:0]                     stripe_step_clear,
  output logic [STRIPES-1:0][7:0]                stripe_cfg_diffusion,

  // FROM THE PARTITIONS
  input  logic [STRIPES-1:0]                     stripe_sum_valid,
  input  logic [STRIPES-1:0][PARTIAL_BITS-1:0]   stripe_sum_value,
  input  logic [STRIPES-1:0]                     stripe_step_done,

  // EDGE COLUMNS
  input  logic [STRIPES-1:0]                     edge_lo_out_valid,
  input  logic [STRIPES-1:0][CELL_BITS-1:0]      edge_lo_out_data,
  input  logic [STRIPES-1:0]                     edge_hi_out_valid,
  input  logic [STRIPES-1:0][CELL_BITS-1:0]      edge_hi_out_data,
  output logic [STRIPES-1:0]                     edge_lo_in_valid,
  output logic [STRIPES-1:0][CELL_BITS-1:0]      edge_lo_in_data,
  output logic [STRIPES-1:0]                     edge_hi_in_valid,
  output logic [STRIPES-1:0][CELL_BITS-1:0]      edge_hi_in_data,

  // TO THE TOP LOGIC
  output logic [STRIPES-1:0]                     partial_valid,
  output logic [STRIPES-1:0][PARTIAL_BITS-1:0]   partial_value,
  output logic [STRIPES-1:0]                     step_done
);

  localparam int RELAY_STAGES = 4;

  // COMMAND AND STEP REPEATERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_cmd_valid <= '0;
      stripe_step_start <= '0;
      stripe_step_clear <= '0;
      partial_valid <= '0;
      step_done <= '0;
    end else begin
      stripe_cmd_valid <= cmd_valid;
      stripe_step_start <= {STRIPES{step_start}};
      stripe_step_clear <= {STRIPES{step_clear}};
      partial_valid <= stripe_sum_valid;
      step_done <= stripe_step_done;
    end
  end

  // The copies load only when the register changes.
  logic diffusion_clock;

  rhc_clock_gate u_diffusion_gate (
    .clk         (clk),
    .enable      (stripe_cfg_diffusion[0] != cfg_diffusion),
    .test_enable (scan_en),
    .gated_clk   (diffusion_clock)
  );

  always_ff @(posedge diffusion_clock or negedge rst_n) begin
    if (!rst_n) begin
      stripe_cfg_diffusion <= '0;
    end else begin
      stripe_cfg_diffusion <= {STRIPES{cfg_diffusion}};
    end
  end

  // Each partition gets its own copy, loaded only with its own command, so the
  // long wires hold still between its shots. The column is made local here
  // (c0 - 32 * s). The partial of a partition is likewise held between its shots.
  logic [STRIPES-1:0] command_clock;
  logic [STRIPES-1:0] partial_clock;

  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    rhc_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (cmd_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (command_clock[s])
    );

    logic [7:0]  row;
    logic [4:0]  fy;
    logic [5:0]  column;
    logic [4:0]  fx;
    logic [15:0] heat;

    always_ff @(posedge command_clock[s]) begin
      row <= cmd_row;
      fy <= cmd_fy;
      column <= 6'(cmd_column - 8'(32 * s));
      fx <= cmd_fx;
      heat <= cmd_heat;
    end

    assign stripe_cmd_row[s] = row;
    assign stripe_cmd_fy[s] = fy;
    assign stripe_cmd_col[s] = column;
    assign stripe_cmd_fx[s] = fx;
    assign stripe_cmd_heat[s] = heat;

    rhc_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (stripe_sum_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (partial_clock[s])
    );

    logic [PARTIAL_BITS-1:0] partial;

    always_ff @(posedge partial_clock[s]) begin
      partial <= stripe_sum_value[s];
    end

    assign partial_value[s] = partial;
  end

  // EDGE RELAY
  // Stage 0 is next to the sender; the last stage drives the neighbour's input.
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 upward_valid;    // from the higher edge of stripe s
  logic [RELAY_STAGES-1:0][STRIPES-1:0][CELL_BITS-1:0]  upward_data;
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 downward_valid;  // from the lower edge of stripe s
  logic [RELAY_STAGES-1:0][STRIPES-1:0][CELL_BITS-1:0]  downward_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upward_valid <= '0;
      downward_valid <= '0;
    end else begin
      upward_valid[0] <= edge_hi_out_valid;
      downward_valid[0] <= edge_lo_out_valid;
      for (int stage = 1; stage < RELAY_STAGES; stage++) begin
        upward_valid[stage] <= upward_valid[stage-1];
        downward_valid[stage] <= downward_valid[stage-1];
      end
    end
  end

  // Data of the outer edges is never used, so stripe 3's higher and stripe 0's lower data are not relayed.
  // A data stage loads only behind a valid cell and holds otherwise, since the
  // partition takes the cell with its valid alone.
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 upward_source_valid;
  logic [RELAY_STAGES-1:0][STRIPES-1:0][CELL_BITS-1:0]  upward_source_data;
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 downward_source_valid;
  logic [RELAY_STAGES-1:0][STRIPES-1:0][CELL_BITS-1:0]  downward_source_data;
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 upward_clock;
  logic [RELAY_STAGES-1:0][STRIPES-1:0]                 downward_clock;

  assign upward_source_valid[0] = edge_hi_out_valid;
  assign upward_source_data[0] = edge_hi_out_data;
  assign downward_source_valid[0] = edge_lo_out_valid;
  assign downward_source_data[0] = edge_lo_out_data;

  for (genvar stage = 1; stage < RELAY_STAGES; stage++) begin : g_source
    assign upward_source_valid[stage] = upward_valid[stage-1];
    assign upward_source_data[stage] = upward_data[stage-1];
    assign downward_source_valid[stage] = downward_valid[stage-1];
    assign downward_source_data[stage] = downward_data[stage-1];
  end

  for (genvar stage = 0; stage < RELAY_STAGES; stage++) begin : g_relay
    for (genvar s = 0; s < STRIPES - 1; s++) begin : g_pair
      rhc_clock_gate u_upward_gate (
        .clk         (clk),
        .enable      (upward_source_valid[stage][s]),
        .test_enable (scan_en),
        .gated_clk   (upward_clock[stage][s])
      );

      rhc_clock_gate u_downward_gate (
        .clk         (clk),
        .enable      (downward_source_valid[stage][s+1]),
        .test_enable (scan_en),
        .gated_clk   (downward_clock[stage][s+1])
      );

      logic [CELL_BITS-1:0] upward_cell;
      logic [CELL_BITS-1:0] downward_cell;

      always_ff @(posedge upward_clock[stage][s]) begin
        upward_cell <= upward_source_data[stage][s];
      end

      always_ff @(posedge downward_clock[stage][s+1]) begin
        downward_cell <= downward_source_data[stage][s+1];
      end

      assign upward_data[stage][s] = upward_cell;
      assign downward_data[stage][s+1] = downward_cell;
    end
  end

  // Outside the grid the cells read 0, with the valid of the stripe's own edge output. With two
  // banks a stripe sends its two edges a sweep apart, so the valid is taken from the output on
  // the other side, which has the timing of the missing neighbour.
  always_comb begin
    for (int s = 0; s < STRIPES; s++) begin
      if (s == 0) begin
        if (BANKS == 2) begin
          edge_lo_in_valid[s] = upward_valid[RELAY_STAGES-1][s];
        end else begin
          edge_lo_in_valid[s] = downward_valid[RELAY_STAGES-1][s];
        end
        edge_lo_in_data[s] = '0;
      end else begin
        edge_lo_in_valid[s] = upward_valid[RELAY_STAGES-1][s-1];
        edge_lo_in_data[s] = upward_data[RELAY_STAGES-1][s-1];
      end
      if (s == STRIPES - 1) begin
        if (BANKS == 2) begin
          edge_hi_in_valid[s] = downward_valid[RELAY_STAGES-1][s];
        end else begin
          edge_hi_in_valid[s] = upward_valid[RELAY_STAGES-1][s];
        end
        edge_hi_in_data[s] = '0;
      end else begin
        edge_hi_in_valid[s] = downward_valid[RELAY_STAGES-1][s+1];
        edge_hi_in_data[s] = downward_data[RELAY_STAGES-1][s+1];
      end
    end
  end

endmodule
