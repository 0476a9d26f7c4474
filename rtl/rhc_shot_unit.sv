// Shot pipeline of one partition, from the bank reads to the partial sum and heat deposit.
module rhc_shot_unit
  import rhc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cmd_valid,          // from the partition's input register
  input  logic signed [7:0]  cmd_row,
  input  logic [4:0]         cmd_fy,
  input  logic signed [5:0]  cmd_col,
  input  logic [4:0]         cmd_fx,
  input  logic [15:0]        cmd_heat,

  output logic [BANKS-1:0]             read_enable,
  output logic [BANK_ADDRESS_BITS-1:0] read_address [BANKS],
  output logic [BANK_ADDRESS_BITS-1:0] forward_address [BANKS],  // by bank, the read that forward_data holds
  input  logic [63:0]                  forward_data [BANKS],

  output logic [BANKS-1:0]             deposit_valid,
  output logic [BANK_ADDRESS_BITS-1:0] deposit_address,
  output logic [1:0]         deposit_lane,
  output logic [15:0]        deposit_data,

  output logic               sum_valid,
  output logic [25:0]        sum_value
);

  // CELL SELECTION
  // Cell k is row (cmd_row + k[1]) and column (cmd_col + k[0]). The increments are split by
  // field to keep carry chains out of the paths to the macro pins.
  logic       below_inside;
  logic [1:0] below_row_low;
  logic [4:0] below_row_group;
  logic       right_inside;
  logic [1:0] right_lane;
  logic [2:0] right_word;
  logic [3:0] cell_inside;
  logic [3:0] cell_read;
  logic [$clog2(BANKS)-1:0]     cell_bank [4];
  logic [BANK_ADDRESS_BITS-1:0] cell_address [4];
  logic [1:0] cell_lane [4];

  assign below_inside = (cmd_row != 8'sd127);
  assign below_row_low = cmd_row[1:0] + 2'd1;
  assign below_row_group = cmd_row[6:2] + 5'((cmd_row[1:0] == 2'd3) ? 1 : 0);
  assign right_inside = (cmd_col != 6'sd31);
  assign right_lane = cmd_col[1:0] + 2'd1;
  assign right_word = cmd_col[4:2] + 3'((cmd_col[1:0] == 2'd3) ? 1 : 0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       row_inside;
      logic [1:0] row_low;
      logic [4:0] row_group;
      logic       column_inside;
      logic [2:0] word;
      if (k[1]) begin
        row_inside = below_inside;
        row_low = below_row_low;
        row_group = below_row_group;
      end else begin
        row_inside = ~cmd_row[7];
        row_low = cmd_row[1:0];
        row_group = cmd_row[6:2];
      end
      if (k[0]) begin
        column_inside = right_inside;
        word = right_word;
        cell_lane[k] = right_lane;
      end else begin
        column_inside = ~cmd_col[5];
        word = cmd_col[4:2];
        cell_lane[k] = cmd_col[1:0];
      end
      cell_inside[k] = row_inside & column_inside;
      if (BANKS == 2) begin
        cell_bank[k] = row_low[0];
        cell_address[k] = {row_group, row_low[1], word};
      end else begin
        cell_bank[k] = row_low + {word[0], 1'b0};
        cell_address[k] = {row_group, word};
      end
    end
  end

  // A cell of zero weight adds nothing to the sum and never takes the deposit, so its word
  // is not read. The deposit cell always has a weight of 16 or more.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cell_read[k] = cell_inside[k];
      if (k[0] && (cmd_fx == 5'd0)) begin
        cell_read[k] = 1'b0;
      end
      if (k[1] && (cmd_fy == 5'd0)) begin
        cell_read[k] = 1'b0;
      end
    end
  end

  // STRADDLING SHOT
  // With two banks both columns of a row share one bank, and they fall in two words when c0 is
  // lane 3 of a word inside the stripe. Such a shot reads the word of c0 in cycle 3 and that of
  // c0 + 1 in cycle 4.
  logic                         cmd_straddle;
  logic [BANKS-1:0]             second_read;         // second word read at the next edge
  logic [BANK_ADDRESS_BITS-1:0] second_address [BANKS];
  logic                         forward_straddle;    // the weights stage holds a straddling shot
  logic [15:0]                  second_value [2];    // by row, column c0 + 1 from the second word

  assign cmd_straddle = (BANKS == 2) && !cmd_col[5] && right_inside && (cmd_col[1:0] == 2'd3) && (cmd_fx != 5'd0);

  // BANK READS
  // With four banks the four cells fall in four different banks, or two cells share one word.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = 1'b0;
      read_address[bank] = '0;
      for (int k = 0; k < 4; k++) begin
        if (cmd_valid && cell_read[k] && (cell_bank[k] == bank[1:0]) && !(cmd_straddle && k[0])) begin
          read_enable[bank] = 1'b1;
          read_address[bank] = read_address[bank] | cell_address[k];
        end
      end
      if (second_read[bank]) begin
        read_enable[bank] = 1'b1;
        read_address[bank] = second_address[bank];
      end
    end
  end

  // STAGE CLOCKS
  // Each stage loads only behind a shot, and the partial sum once more to return to zero.
  logic access_valid;
  logic capture_valid;
  logic forward_valid;
  logic row_sum_valid;
  logic access_clk;
  logic capture_clk;
  logic forward_clk;
  logic row_sum_clk;
  logic sum_clk;

  rhc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  rhc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  rhc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  rhc_clock_gate u_row_sum_gate (
    .clk         (clk),
    .enable      (forward_valid),
    .test_enable (scan_en),
    .gated_clk   (row_sum_clk)
  );

  rhc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (row_sum_valid | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // ACCESS STAGE
  logic [3:0]  access_inside;      // cells read
  logic [$clog2(BANKS)-1:0] access_bank [4];
  logic [1:0]  access_lane [2];    // by column, k[0]
  logic [4:0]  access_fy;
  logic [4:0]  access_fx;
  logic [15:0] access_heat;
  logic [1:0]  access_deposit_cell;
  logic [BANK_ADDRESS_BITS-1:0] access_deposit_address;
  logic [BANK_ADDRESS_BITS-1:0] access_read_address [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cmd_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    access_inside <= cell_read;
    for (int k = 0; k < 4; k++) begin
      access_bank[k] <= cell_bank[k];
    end
    access_lane[0] <= cell_lane[0];
    access_lane[1] <= cell_lane[1];
    access_fy <= cmd_fy;
    access_fx <= cmd_fx;
    access_heat <= cmd_heat;
    access_deposit_cell <= {cmd_fy[4], cmd_fx[4]};
    access_deposit_address <= cell_address[{cmd_fy[4], cmd_fx[4]}];
    access_read_address <= read_address;
  end

  // The next shot loads the access stage at the end of this shot's capture cycle at the
  // earliest, or a cycle later after a straddling shot, so its read addresses still hold when
  // the forwarding compares them.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (forward_straddle) begin
        forward_address[bank] = second_address[bank];
      end else begin
        forward_address[bank] = access_read_address[bank];
      end
    end
  end

  // CAPTURE STAGE
  logic [3:0]  capture_inside;
  logic [$clog2(BANKS)-1:0] capture_bank [4];
  logic [1:0]  capture_lane [2];   // by column, k[0]
  logic [5:0]  capture_row_weight [2];
  logic [5:0]  capture_column_weight [2];
  logic [15:0] capture_heat;
  logic [1:0]  capture_deposit_cell;
  logic [BANK_ADDRESS_BITS-1:0] capture_deposit_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_inside <= access_inside;
    for (int k = 0; k < 4; k++) begin
      capture_bank[k] <= access_bank[k];
    end
    capture_lane <= access_lane;
    capture_row_weight[0] <= 6'd32 - 6'(access_fy);
    capture_row_weight[1] <= 6'(access_fy);
    capture_column_weight[0] <= 6'd32 - 6'(access_fx);
    capture_column_weight[1] <= 6'(access_fx);
    capture_heat <= access_heat;
    capture_deposit_cell <= access_deposit_cell;
    capture_deposit_address <= access_deposit_address;
  end

  // FORWARD STAGE
  logic [15:0] cell_value [4];
  logic [5:0]  forward_row_weight [2];
  logic [5:0]  forward_column_weight [2];
  logic [15:0] forward_heat;
  logic [1:0]  forward_deposit_cell;
  logic [$clog2(BANKS)-1:0] forward_deposit_bank;
  logic [1:0]  forward_deposit_lane;
  logic        forward_deposit_inside;
  logic [BANK_ADDRESS_BITS-1:0] forward_deposit_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= capture_valid;
    end
  end

  // The operands also wait for capture_valid, so that the stencil's reads during a step do
  // not ripple into this stage.
  always_ff @(posedge forward_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (capture_valid && capture_inside[k]) begin
        cell_value[k] <= forward_data[capture_bank[k]][16 * capture_lane[k % 2] +: 16];
      end else begin
        cell_value[k] <= '0;
      end
    end
    forward_row_weight <= capture_row_weight;
    forward_column_weight <= capture_column_weight;
    forward_heat <= capture_heat;
    forward_deposit_cell <= capture_deposit_cell;
    forward_deposit_bank <= capture_bank[capture_deposit_cell];
    forward_deposit_lane <= capture_lane[capture_deposit_cell[0]];
    forward_deposit_inside <= capture_inside[capture_deposit_cell];
    forward_deposit_address <= capture_deposit_address;
  end

  // SECOND WORD
  // A straddling shot's second word is captured at the edge that loads the forward stage, so its
  // cells are forwarded and selected in the weights stage, straight into the products and the
  // deposit add.
  logic [15:0] operand [4];          // cell values in the weights stage

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k[0] && forward_straddle) begin
        operand[k] = second_value[k / 2];
      end else begin
        operand[k] = cell_value[k];
      end
    end
  end

  // DEPOSIT ADD
  logic [16:0] deposit_sum;

  assign deposit_sum = 17'(operand[forward_deposit_cell]) + 17'(forward_heat);
  assign deposit_data = deposit_sum[16] ? 16'hFFFF : deposit_sum[15:0];
  assign deposit_address = forward_deposit_address;
  assign deposit_lane = forward_deposit_lane;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      deposit_valid[bank] = forward_valid & forward_deposit_inside & (forward_deposit_bank == bank[1:0]);
    end
  end

  // WEIGHTED SUM
  // The bilinear weights factor into a column weight and a row weight, so each row of cells
  // is weighted across in one cycle and the two rows are weighted down in the next.
  logic [20:0] row_sum [2];
  logic [5:0]  product_row_weight [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum_valid <= 1'b0;
    end else begin
      row_sum_valid <= forward_valid;
    end
  end

  always_ff @(posedge row_sum_clk) begin
    for (int row = 0; row < 2; row++) begin
      row_sum[row] <= 21'(operand[2 * row]) * 21'(forward_column_weight[0])
                    + 21'(operand[2 * row + 1]) * 21'(forward_column_weight[1]);
    end
    product_row_weight <= forward_row_weight;
  end

  // PARTIAL SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= row_sum_valid;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= '0;
    end else if (row_sum_valid) begin
      sum_value <= 26'(row_sum[0]) * 26'(product_row_weight[0])
                 + 26'(row_sum[1]) * 26'(product_row_weight[1]);
    end else begin
      sum_value <= '0;
    end
  end

  // SECOND READ STATE
  // The second word's banks and addresses wait in the access stage, and the straddle flag
  // travels with the shot to the weights stage.
  if (BANKS == 2) begin : g_second_word
    logic                         access_straddle;
    logic [BANKS-1:0]             access_second;
    logic [BANK_ADDRESS_BITS-1:0] access_second_address [BANKS];
    logic                         capture_straddle;
    logic                         forward_straddle_q;

    always_ff @(posedge access_clk) begin
      access_straddle <= cmd_straddle;
      for (int bank = 0; bank < BANKS; bank++) begin
        access_second[bank] <= 1'b0;
        access_second_address[bank] <= '0;
        for (int k = 1; k < 4; k += 2) begin
          if (cmd_straddle && cell_read[k] && (cell_bank[k] == bank[0])) begin
            access_second[bank] <= 1'b1;
            access_second_address[bank] <= cell_address[k];
          end
        end
      end
    end

    always_ff @(posedge capture_clk) begin
      capture_straddle <= access_straddle;
    end

    always_ff @(posedge forward_clk) begin
      forward_straddle_q <= capture_valid & capture_straddle;
    end

    assign second_read = access_valid ? access_second : '0;
    assign second_address = access_second_address;
    assign forward_straddle = forward_valid & forward_straddle_q;

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign second_value[row] = capture_inside[2 * row + 1]
                               ? forward_data[capture_bank[2 * row + 1]][16 * capture_lane[1] +: 16]
                               : '0;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(cmd_valid && capture_valid && capture_straddle))
          else $error("rhc_shot_unit: command within three cycles of a straddling shot");
        assert (!(cmd_valid && cmd_straddle && capture_valid))
          else $error("rhc_shot_unit: straddling command within three cycles of the last one");
      end
    end
  end else begin : g_one_word
    assign second_read = '0;
    assign forward_straddle = 1'b0;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign second_address[bank] = '0;
    end

    assign second_value[0] = '0;
    assign second_value[1] = '0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_valid && access_valid))
        else $error("rhc_shot_unit: commands closer than two cycles");
    end
  end

endmodule
