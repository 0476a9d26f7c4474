// In-order shot issue to the partitions, output credits, and step and clear sequencing.
module rhc_dispatch
  import rhc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  head_valid,
  input  logic [SHOT_BITS-1:0]  head_data,
  output logic                  head_take,

  input  logic [15:0]           heat_gain,
  input  logic                  heat_gain_write, // HEAT_GAIN takes a new value at this edge
  input  logic                  credit_return,

  output logic                  issue,           // the candidate issues at this edge
  output logic [SHOT_BITS-1:0]  candidate_word,
  output logic                  issue_valid,
  output logic [STRIPES-1:0]    issue_involved,
  output logic [STRIPES-1:0]    cmd_valid,
  output logic [7:0]            cmd_row,     // r0, signed
  output logic [4:0]            cmd_fy,
  output logic [7:0]            cmd_column,  // c0, signed
  output logic [4:0]            cmd_fx,
  output logic [15:0]           cmd_heat,

  output logic                  step_start,
  output logic                  step_clear,
  input  logic [STRIPES-1:0]    step_done,

  input  logic                  clear_request,
  output logic                  clear_done,

  output logic                  ready,       // the clear after reset has finished
  output logic                  idle,
  output logic                  step_busy,
  output logic                  clear_busy,
  output logic [15:0]           step_cycles
);

  localparam logic [4:0] CREDITS = 5'(OUT_QUEUE_DEPTH);
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;  // deposits of the last shot are written by then

  typedef enum logic [2:0] {
    RUN,
    GROUP_SETTLE,
    STEP_WAIT,
    CLEAR_SETTLE,
    CLEAR_WAIT
  } state_t;

  state_t state;

  // CANDIDATE
  logic                 candidate_valid;
  logic [7:0]           candidate_row;
  logic [4:0]           candidate_fy;
  logic [7:0]           candidate_column;
  logic [4:0]           candidate_fx;
  logic [STRIPES-1:0]   candidate_involved;
  logic [23:0]          candidate_heat_low;
  logic [23:0]          candidate_heat_high;

  // DECODE
  logic [12:0]          x_shifted;
  logic [12:0]          y_shifted;
  logic [7:0]           column_first;
  logic [7:0]           column_second;
  logic [STRIPES-1:0]   involved;
  logic [15:0]          head_dose;

  // ISSUE
  logic                 gain_changed;    // HEAT_GAIN took a new value at the last edge
  logic [STRIPES-1:0]   busy;
  logic [STRIPES-1:0]   busy_extra;      // two banks: held a third cycle around a straddling shot
  logic [4:0]           credits;
  logic [3:0]           since_issue;
  logic [24:0]          heat_sum;
  logic [15:0]          heat;

  // SEQUENCING
  logic [STRIPES-1:0]   done_seen;
  logic                 all_done;
  logic [15:0]          step_counter;

  // DECODE OF THE HEAD
  assign x_shifted = {1'b0, head_data[50:39]} - 13'd16;
  assign y_shifted = {1'b0, head_data[62:51]} - 13'd16;
  assign column_first = x_shifted[12:5];
  assign column_second = column_first + 8'd1;
  assign head_dose = head_data[38:23];

  // A column from 0 to 127 has bit 7 clear; -1 and 128 fall outside the grid.
  always_comb begin
    involved = '0;
    for (int s = 0; s < STRIPES; s++) begin
      if (!column_first[7] && (column_first[6:5] == s[1:0])) begin
        involved[s] = 1'b1;
      end
      if (!column_second[7] && (column_second[6:5] == s[1:0])) begin
        involved[s] = 1'b1;
      end
    end
  end

  assign issue = candidate_valid
               & ~gain_changed
               & (state == RUN)
               & ~clear_request
               & ((candidate_involved & (busy | busy_extra)) == '0)
               & (credits != 5'd0);

  assign head_take = head_valid & (~candidate_valid | issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (head_take) begin
      candidate_valid <= 1'b1;
    end else if (issue) begin
      candidate_valid <= 1'b0;
    end
  end

  logic candidate_clock;

  rhc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_word <= head_data;
    candidate_row <= y_shifted[12:5];
    candidate_fy <= y_shifted[4:0];
    candidate_column <= column_first;
    candidate_fx <= x_shifted[4:0];
    candidate_involved <= involved;
  end

  // HEAT PRODUCT
  // The product is split in two halves here and added at issue. A HEAT_GAIN
  // write forms a waiting candidate's product again in the next cycle, and
  // issue waits for that cycle, so that no shot issued after the write keeps
  // the old gain.
  logic        heat_refresh;
  logic        heat_clock;
  logic [15:0] heat_dose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_changed <= 1'b0;
    end else begin
      gain_changed <= heat_gain_write;
    end
  end

  assign heat_refresh = gain_changed & candidate_valid;
  assign heat_dose = heat_refresh ? candidate_word[38:23] : head_dose;

  rhc_clock_gate u_heat_gate (
    .clk         (clk),
    .enable      (head_take | heat_refresh),
    .test_enable (scan_en),
    .gated_clk   (heat_clock)
  );

  always_ff @(posedge heat_clock) begin
    candidate_heat_low <= heat_dose * heat_gain[7:0];
    candidate_heat_high <= heat_dose * heat_gain[15:8];
  end

  // ISSUE REGISTER
  assign heat_sum = {1'b0, candidate_heat_high} + {9'd0, candidate_heat_low[23:8]};
  assign heat = (heat_sum[24:16] != 9'd0) ? 16'hFFFF : heat_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      cmd_valid <= '0;
      busy <= '0;
      credits <= CREDITS;
      since_issue <= 4'hF;
    end else begin
      issue_valid <= issue;
      cmd_valid <= issue ? candidate_involved : '0;
      busy <= issue ? candidate_involved : '0;
      credits <= credits - {4'd0, issue} + {4'd0, credit_return};
      if (issue) begin
        since_issue <= 4'd0;
      end else if (since_issue != 4'hF) begin
        since_issue <= since_issue + 4'd1;
      end
    end
  end

  // STRADDLING SHOTS
  // With two banks a shot whose columns fall in two words of one stripe reads each bank twice.
  // Its partition takes no shot in the two cycles before or after it, so that every bank has a
  // free cycle for each deposit before the next one arrives.
  if (BANKS == 2) begin : g_straddle
    logic               candidate_straddle;
    logic               straddle_issued;     // the shot issued at the last edge straddles
    logic               straddle_previous;   // the one issued at the edge before
    logic [STRIPES-1:0] busy_previous;

    assign candidate_straddle = !candidate_column[7] && (candidate_column[1:0] == 2'd3)
                             && (candidate_column[4:2] != 3'd7) && (candidate_fx != 5'd0);
    assign busy_extra = (straddle_previous | candidate_straddle) ? busy_previous : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        straddle_issued <= 1'b0;
        straddle_previous <= 1'b0;
        busy_previous <= '0;
      end else begin
        straddle_issued <= issue & candidate_straddle;
        straddle_previous <= straddle_issued;
        busy_previous <= busy;
      end
    end
  end else begin : g_no_straddle
    assign busy_extra = '0;
  end

  // The shot word itself is written into the dose scaling's store at this edge.
  logic issue_clock;

  rhc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_involved <= candidate_involved;
    cmd_row <= candidate_row;
    cmd_fy <= candidate_fy;
    cmd_column <= candidate_column;
    cmd_fx <= candidate_fx;
    cmd_heat <= heat;
  end

  // GROUP END, STEP AND CLEAR
  assign all_done = &(done_seen | step_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR_SETTLE;
      step_start <= 1'b0;
      step_clear <= 1'b0;
      done_seen <= '0;
      ready <= 1'b0;
      step_counter <= 16'd0;
      step_cycles <= 16'd0;
    end else begin
      step_start <= 1'b0;
      step_clear <= 1'b0;
      if (step_counter != 16'hFFFF) begin
        step_counter <= step_counter + 16'd1;
      end
      case (state)
        RUN: begin
          if (issue && candidate_word[63]) begin
            state <= GROUP_SETTLE;
            step_counter <= 16'd0;
          end else if (clear_request) begin
            state <= CLEAR_SETTLE;
          end
        end
        GROUP_SETTLE: begin
          if (since_issue >= SETTLE_CYCLES - 4'd1) begin
            step_start <= 1'b1;
            done_seen <= '0;
            state <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          done_seen <= done_seen | step_done;
          // The next shot can issue two cycles after the last done is seen.
          if (all_done) begin
            step_cycles <= step_counter + 16'd2;
            state <= RUN;
          end
        end
        CLEAR_SETTLE: begin
          if (since_issue >= SETTLE_CYCLES - 4'd1) begin
            step_clear <= 1'b1;
            done_seen <= '0;
            state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          done_seen <= done_seen | step_done;
          if (all_done) begin
            ready <= 1'b1;
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // The request drops on the edge that leaves the clear, so it cannot start a second one.
  assign clear_done = (state == CLEAR_WAIT) & all_done & ready;

  // STATUS
  assign idle = ~candidate_valid & (credits == CREDITS) & (state == RUN) & ~clear_request;
  assign step_busy = (state == GROUP_SETTLE) | (state == STEP_WAIT);
  assign clear_busy = (state == CLEAR_SETTLE) | (state == CLEAR_WAIT) | clear_request;

  // CHECKS
  logic [STRIPES-1:0] cmd_valid_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_previous <= '0;
    end else begin
      cmd_valid_previous <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((cmd_valid & cmd_valid_previous) == '0) else $error("dispatch: partition occupied on consecutive cycles");
      assert (!(step_start && since_issue < SETTLE_CYCLES)) else $error("dispatch: step_start within 10 cycles of the last issue");
      assert (!(step_clear && since_issue < SETTLE_CYCLES)) else $error("dispatch: step_clear within 10 cycles of the last issue");
      assert (credits <= CREDITS) else $error("dispatch: more credits than queue entries");
      assert (!(issue && credits == 5'd0)) else $error("dispatch: issue without a credit");
    end
  end

endmodule
