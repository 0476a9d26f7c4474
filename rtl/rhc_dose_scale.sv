// Temperature from the partials, dose factor from the table, and the corrected shot word.
module rhc_dose_scale
  import rhc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // ISSUED SHOT (CYCLE 0)
  input  logic                                  issue,           // the shot word is taken at this edge
  input  logic [SHOT_BITS-1:0]                  candidate_word,
  input  logic                                  issue_valid,
  input  logic [STRIPES-1:0]                    issue_involved,

  // PARTIALS FROM THE LINK (CYCLE 8)
  input  logic [STRIPES-1:0]                    partial_valid,
  input  logic [STRIPES-1:0][PARTIAL_BITS-1:0]  partial_value,

  // CONFIGURATION
  input  logic                                  readout,
  input  logic                                  table_write,
  input  logic [4:0]                            table_index,
  input  logic [15:0]                           table_data,
  input  logic [4:0]                            table_read_index,
  output logic [15:0]                           table_read_data,

  // RESULT, REGISTERED BY THE OUTPUT QUEUE AT CYCLE 15
  output logic                                  result_valid,
  output logic [15:0]                           result_dose,     // corrected dose or temperature
  output logic                                  result_clamped,  // corrected dose clamped to 0xFFFF, readout off

  // SHOT WORD OF THE OLDEST SHOT NOT YET IN THE OUTPUT PORT REGISTER
  output logic [SHOT_BITS-1:0]                  release_word,    // with its new dose field once past cycle 14
  input  logic                                  word_release,    // the output port register takes it at this edge
  input  logic [$clog2(OUT_QUEUE_DEPTH-1):0]    queue_count      // shots waiting in the output queue, checks only
);

  localparam int LAST_STAGE = 14;
  localparam int PARTIAL_STAGE = 9;
  localparam int WORD_ENTRIES = OUT_QUEUE_DEPTH - 1;
  localparam int WORD_POINTER_BITS = $clog2(WORD_ENTRIES);
  localparam logic [WORD_POINTER_BITS-1:0] LAST_WORD = WORD_POINTER_BITS'(WORD_ENTRIES - 1);

  // SHOT VALID PIPELINE
  // Stage k holds the shot in cycle k after its issue.
  logic [LAST_STAGE:1]                 stage_valid;
  logic [STRIPES-1:0]                  stage_involved [PARTIAL_STAGE:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_involved[1] <= issue_involved;
    for (int k = 2; k <= PARTIAL_STAGE; k++) begin
      stage_involved[k] <= stage_involved[k-1];
    end
  end

  // SHOT WORDS
  // Each word is written at issue, read for its dose at stage 12, and kept
  // until the output port register takes the shot. Of the output queue's 20
  // credits, one is held by the shot in that register or just sent whenever more
  // than 15 shots are in flight, so 19 entries are never overwritten early.
  // The dose field is written a second time in cycle 14 with the new dose, so
  // the port register takes the whole word from here.
  logic [SHOT_BITS-1:0]          word_entry [WORD_ENTRIES];
  logic [WORD_POINTER_BITS-1:0]  word_write_pointer;
  logic [WORD_POINTER_BITS-1:0]  word_dose_pointer;       // shot in stage 12
  logic [WORD_POINTER_BITS-1:0]  word_writeback_pointer;  // shot in stage 14
  logic [WORD_POINTER_BITS-1:0]  word_release_pointer;    // oldest shot not yet in the port register
  logic [WORD_ENTRIES-1:0]       word_write;
  logic [WORD_ENTRIES-1:0]       word_writeback;
  logic [WORD_ENTRIES-1:0]       word_clock;
  logic [WORD_ENTRIES-1:0]       dose_clock;

  for (genvar e = 0; e < WORD_ENTRIES; e++) begin : g_word
    assign word_write[e] = issue & (word_write_pointer == WORD_POINTER_BITS'(e));
    assign word_writeback[e] = stage_valid[LAST_STAGE] & (word_writeback_pointer == WORD_POINTER_BITS'(e));

    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clock[e])
    );

    rhc_clock_gate u_dose_gate (
      .clk         (clk),
      .enable      (word_write[e] | word_writeback[e]),
      .test_enable (scan_en),
      .gated_clk   (dose_clock[e])
    );

    logic [63:39] upper;
    logic [38:23] dose;
    logic [22:0]  lower;

    always_ff @(posedge word_clock[e]) begin
      upper <= candidate_word[63:39];
      lower <= candidate_word[22:0];
    end

    // An issue and a write-back never meet in one entry, so the two decoded
    // enables select the field with AND-OR cells instead of a multiplexer.
    always_ff @(posedge dose_clock[e]) begin
      dose <= ({16{word_write[e]}} & candidate_word[38:23]) | ({16{word_writeback[e]}} & result_dose);
    end

    assign word_entry[e] = {upper, dose, lower};
  end

  // The write-back pointer counts shots in stage 14 on its own. An offset from
  // the dose pointer would be right only for shots on consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write_pointer <= '0;
      word_dose_pointer <= '0;
      word_writeback_pointer <= '0;
      word_release_pointer <= '0;
    end else begin
      if (issue) begin
        word_write_pointer <= (word_write_pointer == LAST_WORD) ? '0 : word_write_pointer + 1'b1;
      end
      if (stage_valid[12]) begin
        word_dose_pointer <= (word_dose_pointer == LAST_WORD) ? '0 : word_dose_pointer + 1'b1;
      end
      if (stage_valid[LAST_STAGE]) begin
        word_writeback_pointer <= (word_writeback_pointer == LAST_WORD) ? '0 : word_writeback_pointer + 1'b1;
      end
      if (word_release) begin
        word_release_pointer <= (word_release_pointer == LAST_WORD) ? '0 : word_release_pointer + 1'b1;
      end
    end
  end

  assign release_word = word_entry[word_release_pointer];

  // STAGE CLOCKS
  // The arithmetic stages load only behind a valid shot, one gate per stage.
  logic [LAST_STAGE:PARTIAL_STAGE+1] stage_clock;

  for (genvar k = PARTIAL_STAGE + 1; k <= LAST_STAGE; k++) begin : g_stage
    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  // DOSE TABLE
  logic [15:0] table_entry [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] entry_clock;

  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_write & (table_index == 5'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [15:0] value;

    // The gate opens during reset, so the entry takes its reset value on the core clock.
    always_ff @(posedge entry_clock[e]) begin
      if (!rst_n) begin
        value <= 16'h8000;
      end else begin
        value <= table_data;
      end
    end

    assign table_entry[e] = value;
  end

  assign table_read_data = table_entry[table_read_index];

  // CYCLE 9: PARTIALS
  // Each stripe's partial is held between its shots, so the sum takes it only
  // with its valid.
  logic [PARTIAL_BITS-1:0] partial_q [STRIPES];
  logic [STRIPES-1:0]      partial_valid_q;
  logic [PARTIAL_BITS-1:0] partial_used [STRIPES];
  logic [STRIPES-1:0]      partial_clock;

  for (genvar s = 0; s < STRIPES; s++) begin : g_partial
    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (partial_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (partial_clock[s])
    );

    logic [PARTIAL_BITS-1:0] partial;

    always_ff @(posedge partial_clock[s]) begin
      partial <= partial_value[s];
    end

    assign partial_q[s] = partial;

    assign partial_used[s] = partial_valid_q[s] ? partial_q[s] : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= '0;
    end else begin
      partial_valid_q <= partial_valid;
    end
  end

  // CYCLE 10: SUM
  // The weights of one shot add up to 1,024, so the sum of 16-bit cells fits 26 bits.
  logic [PARTIAL_BITS-1:0] sum_q;

  always_ff @(posedge stage_clock[10]) begin
    sum_q <= partial_used[0] + partial_used[1] + partial_used[2] + partial_used[3];
  end

  // CYCLE 11: TABLE READ
  logic [15:0]        temperature;
  logic [4:0]         table_low_index;
  logic [4:0]         table_high_index;
  logic [16:0]        table_difference;
  logic [15:0]        temperature_11;
  logic [15:0]        table_low_11;
  logic signed [16:0] table_difference_11;

  assign temperature = sum_q[25:10];
  assign table_low_index = temperature[15:11];
  assign table_high_index = (table_low_index == 5'd31) ? 5'd31 : table_low_index + 5'd1;
  assign table_difference = {1'b0, table_entry[table_high_index]} - {1'b0, table_entry[table_low_index]};

  always_ff @(posedge stage_clock[11]) begin
    temperature_11 <= temperature;
    table_low_11 <= table_entry[table_low_index];
    table_difference_11 <= table_difference;
  end

  // CYCLE 12: INTERPOLATION PRODUCT
  logic [15:0]        temperature_12;
  logic [15:0]        table_low_12;
  logic signed [28:0] interpolation_12;

  always_ff @(posedge stage_clock[12]) begin
    temperature_12 <= temperature_11;
    table_low_12 <= table_low_11;
    interpolation_12 <= table_difference_11 * $signed({1'b0, temperature_11[10:0]});
  end

  // CYCLE 13: FACTOR AND DOSE
  logic signed [17:0]   interpolation_shifted;
  logic signed [17:0]   factor_sum;
  logic [SHOT_BITS-1:0] dose_word;
  logic [15:0]          temperature_13;
  logic [15:0]          factor_13;
  logic [15:0]          dose_13;

  assign interpolation_shifted = 18'(interpolation_12 >>> 11);
  assign factor_sum = $signed({2'b00, table_low_12}) + interpolation_shifted;
  assign dose_word = word_entry[word_dose_pointer];

  always_ff @(posedge stage_clock[13]) begin
    temperature_13 <= temperature_12;
    factor_13 <= factor_sum[15:0];
    dose_13 <= dose_word[38:23];
  end

  // CYCLE 14: DOSE PRODUCT IN TWO HALVES
  logic [15:0] temperature_14;
  logic [23:0] dose_low_14;
  logic [23:0] dose_high_14;

  always_ff @(posedge stage_clock[14]) begin
    temperature_14 <= temperature_13;
    dose_low_14 <= dose_13 * factor_13[7:0];
    dose_high_14 <= dose_13 * factor_13[15:8];
  end

  // CORRECTED DOSE AND READOUT
  logic [31:0] dose_product;
  logic [16:0] dose_shifted;
  logic [15:0] corrected_dose;

  assign dose_product = {dose_high_14, 8'd0} + {8'd0, dose_low_14};
  assign dose_shifted = dose_product[31:15];
  assign corrected_dose = dose_shifted[16] ? 16'hFFFF : dose_shifted[15:0];

  assign result_valid = stage_valid[LAST_STAGE];
  assign result_dose = readout ? temperature_14 : corrected_dose;
  assign result_clamped = dose_shifted[16] & ~readout;

  // CHECKS
  logic [WORD_POINTER_BITS:0]   words_held;
  logic [WORD_POINTER_BITS+1:0] queue_end;
  logic [WORD_POINTER_BITS+1:0] writeback_expected;

  // The shot in stage 14 follows every shot that waits in the output queue
  assign queue_end = (WORD_POINTER_BITS+2)'(word_release_pointer) + (WORD_POINTER_BITS+2)'(queue_count);
  assign writeback_expected = (queue_end >= (WORD_POINTER_BITS+2)'(WORD_ENTRIES))
                              ? queue_end - (WORD_POINTER_BITS+2)'(WORD_ENTRIES)
                              : queue_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_held <= '0;
    end else begin
      words_held <= words_held + {{WORD_POINTER_BITS{1'b0}}, issue} - {{WORD_POINTER_BITS{1'b0}}, word_release};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && !word_release && words_held == (WORD_POINTER_BITS+1)'(WORD_ENTRIES)))
        else $error("dose scale: shot word written over one not yet in the output port register");
      assert (!(word_release && words_held == '0)) else $error("dose scale: shot word released before its issue");
      assert (!(stage_valid[LAST_STAGE] && (WORD_POINTER_BITS+2)'(word_writeback_pointer) != writeback_expected))
        else $error("dose scale: write-back entry is not the release entry plus the shots in the output queue");
      assert (!(issue && stage_valid[LAST_STAGE] && word_write_pointer == word_writeback_pointer))
        else $error("dose scale: issue and write-back in one word store entry");
      assert (partial_valid_q == (stage_valid[PARTIAL_STAGE] ? stage_involved[PARTIAL_STAGE] : '0))
        else $error("dose scale: partials of a shot did not arrive together");
      assert (!(stage_valid[12] && factor_sum[17:16] != 2'b00)) else $error("dose scale: factor outside 16 bits");
    end
  end

endmodule
