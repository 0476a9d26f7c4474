// Self-checking testbench of one partition against a behavioural grid model.
`timescale 1ns/1ps
`include "rhc_pll_ratio.svh"

module rhc_stripe_tb;

  import rhc_pkg::*;

  // BANK SETTING
  // A clear writes every word of a bank in one cycle each. With two banks a straddling command
  // (stripe-local column mod 4 = 3 below 31, fx above 0) reads two words from each bank, so it comes
  // three cycles after the command before it and three before the next one. Commands are otherwise
  // two cycles apart.
  localparam int CLEAR_LENGTH = (128 / BANKS) * 8;
  localparam int CLEAR_SETTLE_LIMIT = 4;   // cycles from step_clear to step_done beyond the clear
  localparam int STRADDLE_SPACING = (BANKS == 2) ? 3 : 2;

  // CLOCK AND RESET
  // Without +period_ns the clock is the core clock of the PLL ratio that the design is built
  // with, from the 40 ns reference.
  real period_ns = 40.0 * `RHC_PLL_OUT_DIV / `RHC_PLL_FB_DIV;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_row = '0;
  logic [4:0]  cmd_fy = '0;
  logic [5:0]  cmd_col = '0;
  logic [4:0]  cmd_fx = '0;
  logic [15:0] cmd_heat = '0;
  logic        sum_valid;
  logic [25:0] sum_value;
  logic        step_start = 1'b0;
  logic        step_clear = 1'b0;
  logic        step_done;
  logic        edge_lo_out_valid;
  logic [15:0] edge_lo_out_data;
  logic        edge_hi_out_valid;
  logic [15:0] edge_hi_out_data;
  logic        edge_lo_in_valid;
  logic [15:0] edge_lo_in_data;
  logic        edge_hi_in_valid;
  logic [15:0] edge_hi_in_data;
  logic [7:0]  cfg_diffusion = 8'h10;
  logic [1:0]  scan_out;

  rhc_stripe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_row           (cmd_row),
    .cmd_fy            (cmd_fy),
    .cmd_col           (cmd_col),
    .cmd_fx            (cmd_fx),
    .cmd_heat          (cmd_heat),
    .sum_valid         (sum_valid),
    .sum_value         (sum_value),
    .step_start        (step_start),
    .step_clear        (step_clear),
    .step_done         (step_done),
    .edge_lo_out_valid (edge_lo_out_valid),
    .edge_lo_out_data  (edge_lo_out_data),
    .edge_hi_out_valid (edge_hi_out_valid),
    .edge_hi_out_data  (edge_hi_out_data),
    .edge_lo_in_valid  (edge_lo_in_valid),
    .edge_lo_in_data   (edge_lo_in_data),
    .edge_hi_in_valid  (edge_hi_in_valid),
    .edge_hi_in_data   (edge_hi_in_data),
    .cfg_diffusion     (cfg_diffusion),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0)
  );

  // GRID MODEL
  int grid [128][32];
  int west_column [128];               // old cells at local column -1
  int east_column [128];               // old cells at local column 32
  int errors = 0;
  int shots = 0;
  int recent_rows [$];                 // last deposits, newest first
  int recent_columns [$];

  function automatic int cell_at(int row, int column);
    if (row < 0 || row > 127 || column < 0 || column > 31) begin
      return 0;
    end
    return grid[row][column];
  endfunction

  function automatic longint expected_partial(int row, int fy, int column, int fx);
    longint sum;
    sum = 0;
    sum += longint'(cell_at(row, column)) * (32 - fy) * (32 - fx);
    sum += longint'(cell_at(row, column + 1)) * (32 - fy) * fx;
    sum += longint'(cell_at(row + 1, column)) * fy * (32 - fx);
    sum += longint'(cell_at(row + 1, column + 1)) * fy * fx;
    return sum;
  endfunction

  task automatic model_deposit(int row, int fy, int column, int fx, int heat);
    int deposit_row;
    int deposit_column;
    deposit_row = row + ((fy >= 16) ? 1 : 0);
    deposit_column = column + ((fx >= 16) ? 1 : 0);
    if (deposit_row >= 0 && deposit_row <= 127 && deposit_column >= 0 && deposit_column <= 31) begin
      recent_rows.push_front(deposit_row);
      recent_columns.push_front(deposit_column);
      if (recent_rows.size() > 8) begin
        void'(recent_rows.pop_back());
        void'(recent_columns.pop_back());
      end
      grid[deposit_row][deposit_column] = grid[deposit_row][deposit_column] + heat;
      if (grid[deposit_row][deposit_column] > 65535) begin
        grid[deposit_row][deposit_column] = 65535;
      end
    end
  endtask

  function automatic int old_cell(int row, int column);
    if (row < 0 || row > 127) begin
      return 0;
    end
    if (column < 0) begin
      return west_column[row];
    end
    if (column > 31) begin
      return east_column[row];
    end
    return grid[row][column];
  endfunction

  task automatic model_step(int k);
    int next [128][32];
    longint laplacian;
    longint updated;
    for (int row = 0; row < 128; row++) begin
      for (int column = 0; column < 32; column++) begin
        laplacian = longint'(old_cell(row - 1, column)) + longint'(old_cell(row + 1, column))
                  + longint'(old_cell(row, column - 1)) + longint'(old_cell(row, column + 1))
                  - 4 * longint'(old_cell(row, column));
        updated = longint'(old_cell(row, column)) + ((laplacian * k) >>> 8);
        if (updated < 0) begin
          updated = 0;
        end
        if (updated > 65535) begin
          updated = 65535;
        end
        next[row][column] = int'(updated);
      end
    end
    grid = next;
  endtask

  // PARTIAL CHECK
  typedef struct {
    longint due;
    longint value;
  } expectation_t;

  expectation_t expected [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({sum_valid, step_done, edge_lo_out_valid, edge_hi_out_valid, scan_out})) begin
        $display("BENCH FAIL unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (sum_valid) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected partial %0d at cycle %0d", sum_value, cycle);
          errors++;
        end else begin
          if (expected[0].due != cycle || sum_value !== 26'(expected[0].value)) begin
            $display("BENCH FAIL partial %0d at cycle %0d, expected %0d at cycle %0d",
                     sum_value, cycle, expected[0].value, expected[0].due);
            errors++;
          end
          void'(expected.pop_front());
        end
      end else begin
        if (sum_value !== '0) begin
          $display("BENCH FAIL sum_value %0d without sum_valid at cycle %0d", sum_value, cycle);
          errors++;
        end
        if (expected.size() != 0 && expected[0].due <= cycle) begin
          $display("BENCH FAIL partial due at cycle %0d missing", expected[0].due);
          errors++;
          void'(expected.pop_front());
        end
      end
    end
  end

  // SHOTS
  // Inputs change on the falling edge; the partition's input register takes them on the next rising edge.
  longint last_command = -100;
  bit last_straddled = 1'b0;
  int straddling_shots = 0;

  function automatic bit straddles(int column, int fx);
    return column >= 0 && column < 31 && (column & 3) == 3 && fx > 0;
  endfunction

  task automatic shot(int row, int fy, int column, int fx, int heat, int gap);
    expectation_t item;
    bit straddling;
    straddling = straddles(column, fx);
    while (cycle - last_command < ((straddling || last_straddled) ? STRADDLE_SPACING : 2)) begin
      @(negedge clk);
    end
    last_command = cycle;
    last_straddled = straddling;
    straddling_shots += int'(straddling);
    cmd_valid = 1'b1;
    cmd_row = 8'(row);
    cmd_fy = 5'(fy);
    cmd_col = 6'(column);
    cmd_fx = 5'(fx);
    cmd_heat = 16'(heat);
    item.due = cycle + 6;
    item.value = expected_partial(row, fy, column, fx);
    expected.push_back(item);
    model_deposit(row, fy, column, fx, heat);
    shots++;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_heat = $urandom();
    repeat (gap - 1) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (8) begin
      @(negedge clk);
    end
  endtask

  function automatic int random_heat();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 0;
    end
    if (pick <= 2) begin
      return 16'hFFFF;
    end
    if (pick <= 4) begin
      return $urandom_range(16'h8000, 16'hFFFF);
    end
    return $urandom_range(0, 16'h0FFF);
  endfunction

  function automatic int random_gap();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick <= 6) begin
      return 2;
    end
    if (pick <= 8) begin
      return 3;
    end
    return $urandom_range(4, 7);
  endfunction

  task automatic random_shots(int count);
    int row;
    int fy;
    int column;
    int fx;
    int pick;
    row = 0;
    fy = 0;
    column = 0;
    fx = 0;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 99);
      if (pick < 30 && n != 0) begin
        // same word or a neighbour of the previous shot, back to back
        column = column + $urandom_range(0, 2) - 1;
        if (column < -1) column = -1;
        if (column > 31) column = 31;
        fx = $urandom_range(0, 31);
      end else begin
        pick = $urandom_range(0, 9);
        row = (pick == 0) ? -1 : (pick == 1) ? 127 : $urandom_range(0, 127);
        pick = $urandom_range(0, 9);
        column = (pick == 0) ? -1 : (pick == 1) ? 31 : (pick == 2) ? 0 : (pick == 3) ? 30 : $urandom_range(0, 31);
        fx = $urandom_range(0, 31);
      end
      fy = $urandom_range(0, 31);
      if (row == -1) fy = $urandom_range(16, 31);
      if (row == 127) fy = $urandom_range(0, 15);
      shot(row, fy, column, fx, random_heat(), random_gap());
    end
  endtask

  // A step or clear must drop the forwarding history, so the cells of the last deposits are
  // read back first.
  // Straddling and plain shots mixed at the shortest spacing, on one pair of rows and the words
  // around one word boundary, so that each shot reads the words of the deposits before it
  task automatic straddle_mix(int count);
    int row;
    int fy;
    int column;
    int fx;
    int boundary;
    row = $urandom_range(0, 9) == 0 ? -1 : $urandom_range(0, 127);
    boundary = 4 * $urandom_range(1, 7);
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(0, 15) == 0) begin
        row = $urandom_range(0, 9) == 0 ? -1 : $urandom_range(0, 127);
        boundary = 4 * $urandom_range(1, 7);
      end
      column = boundary - 1 + $urandom_range(0, 3) - 1;
      fx = $urandom_range(0, 7) == 0 ? 0 : $urandom_range(1, 31);
      fy = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 31);
      if (row == -1) fy = $urandom_range(16, 31);
      if (row == 127) fy = $urandom_range(0, 15);
      shot(row, fy, column, fx, random_heat(), 2);
    end
  endtask

  task automatic check_recent();
    int rows [$];
    int columns [$];
    rows = recent_rows;
    columns = recent_columns;
    for (int n = 0; n < rows.size(); n++) begin
      shot(rows[n], 0, columns[n], 0, 0, 2);
    end
  endtask

  task automatic check_cells(int count);
    int row;
    int column;
    if (count >= 4096) begin
      for (row = 0; row < 128; row++) begin
        for (column = 0; column < 32; column++) begin
          shot(row, 0, column, 0, 0, 2);
        end
      end
    end else begin
      for (int n = 0; n < count; n++) begin
        row = $urandom_range(0, 127);
        column = $urandom_range(0, 31);
        shot(row, 0, column, 0, 0, 2);
      end
    end
    drain();
  endtask

  // EDGE RELAY
  // Four top registers between the partition's output register and the neighbour's input register.
  // A missing neighbour's zeros come with the valid of the stripe's own output on the same side at
  // four banks. At two banks the two edges leave a sweep apart, so they come with the valid of the
  // output on the other side, which has the neighbour's timing.
  logic lo_neighbour;                  // 1: lower stripe present, 0: stripe 0
  logic hi_neighbour;
  logic [3:0] relay_lo_valid;
  logic [3:0] relay_hi_valid;
  int lo_sent;
  int hi_sent;
  int lo_seen;
  int hi_seen;
  int lo_row_relay [4];
  int hi_row_relay [4];
  int old_grid [128][32];

  always @(posedge clk) begin
    if (!rst_n) begin
      relay_lo_valid <= '0;
      relay_hi_valid <= '0;
    end else begin
      relay_lo_valid <= {relay_lo_valid[2:0], (lo_neighbour || BANKS == 2) ? edge_hi_out_valid : edge_lo_out_valid};
      relay_hi_valid <= {relay_hi_valid[2:0], (hi_neighbour || BANKS == 2) ? edge_lo_out_valid : edge_hi_out_valid};
    end
  end

  always @(posedge clk) begin
    if (relay_lo_valid[3]) begin
      lo_sent <= lo_sent + 1;
    end
    if (relay_hi_valid[3]) begin
      hi_sent <= hi_sent + 1;
    end
  end

  assign edge_lo_in_valid = relay_lo_valid[3];
  assign edge_hi_in_valid = relay_hi_valid[3];
  assign edge_lo_in_data = (relay_lo_valid[3] && lo_neighbour && lo_sent < 128) ? 16'(west_column[lo_sent]) : 16'h0000;
  assign edge_hi_in_data = (relay_hi_valid[3] && hi_neighbour && hi_sent < 128) ? 16'(east_column[hi_sent]) : 16'h0000;

  always @(negedge clk) begin
    if (rst_n && ((!edge_lo_out_valid && edge_lo_out_data !== '0) || (!edge_hi_out_valid && edge_hi_out_data !== '0))) begin
      $display("BENCH FAIL edge data without valid at cycle %0d", cycle);
      errors++;
    end
    if (edge_lo_out_valid) begin
      if (lo_seen > 127 || edge_lo_out_data !== 16'(old_grid[lo_seen][0])) begin
        $display("BENCH FAIL edge_lo_out %0d for row %0d", edge_lo_out_data, lo_seen);
        errors++;
      end
      lo_seen++;
    end
    if (edge_hi_out_valid) begin
      if (hi_seen > 127 || edge_hi_out_data !== 16'(old_grid[hi_seen][31])) begin
        $display("BENCH FAIL edge_hi_out %0d for row %0d", edge_hi_out_data, hi_seen);
        errors++;
      end
      hi_seen++;
    end
  end

  // STEP AND CLEAR
  task automatic diffusion_step(int k, bit lower_present, bit higher_present, int limit);
    longint started;
    lo_neighbour = lower_present;
    hi_neighbour = higher_present;
    for (int row = 0; row < 128; row++) begin
      west_column[row] = lower_present ? $urandom_range(0, 65535) : 0;
      east_column[row] = higher_present ? $urandom_range(0, 65535) : 0;
      if ((row % 9) == 0 && lower_present) west_column[row] = 65535;
      if ((row % 7) == 0 && higher_present) east_column[row] = 65535;
    end
    old_grid = grid;
    lo_sent = 0;
    hi_sent = 0;
    lo_seen = 0;
    hi_seen = 0;
    cfg_diffusion = 8'(k);
    step_start = 1'b1;
    started = cycle;
    @(negedge clk);
    step_start = 1'b0;
    cfg_diffusion = $urandom();
    while (!step_done) begin
      @(negedge clk);
      if (cycle - started > limit) begin
        $display("BENCH FAIL step not done after %0d cycles", limit);
        $finish;
      end
    end
    $display("step with K = %0d done after %0d cycles", k, cycle - started);
    model_step(k);
    repeat (2) @(negedge clk);
    check_recent();
    if (lo_seen != 128 || hi_seen != 128 || lo_sent != 128 || hi_sent != 128) begin
      $display("BENCH FAIL edge cells out %0d/%0d, relayed %0d/%0d", lo_seen, hi_seen, lo_sent, hi_sent);
      errors++;
    end
  endtask

  task automatic grid_clear();
    longint started;
    step_clear = 1'b1;
    started = cycle;
    @(negedge clk);
    step_clear = 1'b0;
    while (!step_done) begin
      @(negedge clk);
      if (cycle - started > CLEAR_LENGTH + CLEAR_SETTLE_LIMIT) begin
        $display("BENCH FAIL clear not done after %0d cycles, a %0d-cycle clear", cycle - started, CLEAR_LENGTH);
        $finish;
      end
    end
    $display("clear done after %0d cycles", cycle - started);
    if (cycle - started < CLEAR_LENGTH) begin
      $display("BENCH FAIL clear done after %0d cycles, before a %0d-cycle clear could finish", cycle - started,
               CLEAR_LENGTH);
      errors++;
    end
    for (int row = 0; row < 128; row++) begin
      for (int column = 0; column < 32; column++) begin
        grid[row][column] = 0;
      end
    end
    repeat (2) @(negedge clk);
    check_recent();
  endtask

  // Hot cells on both stripe edges and next to them. The last shot leaves the partition ten
  // cycles before the step or clear that follows, the shortest spacing the top allows.
  task automatic heat_edges();
    for (int row = 0; row < 127; row += 5) begin
      shot(row, 16, -1, 16, 16'hFFFF, 2);
      shot(row, 16, 30, 16, 16'hFFFF, 2);
      shot(row, 16, 0, 16, 16'h4000, 2);
      shot(row, 16, 29, 16, 16'h2000, 2);
    end
    shot(126, 16, 30, 16, 16'hFFFF, 2);
    shot(126, 16, -1, 16, 16'hFFFF, 10);
  endtask

  // Reset in the middle of a step, followed by the clear that the top sends after every reset.
  task automatic reset_during_step();
    old_grid = grid;
    lo_seen = 0;
    hi_seen = 0;
    lo_sent = 0;
    hi_sent = 0;
    lo_neighbour = 1'b1;
    hi_neighbour = 1'b1;
    cfg_diffusion = 8'd40;
    step_start = 1'b1;
    @(negedge clk);
    step_start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected.delete();
    rst_n = 1'b1;
    @(negedge clk);
    if (step_done !== 1'b0 || edge_lo_out_valid !== 1'b0 || edge_hi_out_valid !== 1'b0 || sum_valid !== 1'b0) begin
      $display("BENCH FAIL outputs active after reset");
      errors++;
    end
    grid_clear();
  endtask

  // A command, a step start and a clear in a cycle with rst_n low are not taken, and the grid is kept.
  task automatic reset_with_inputs();
    drain();
    rst_n = 1'b0;
    cmd_valid = 1'b1;
    cmd_row = 8'd5;
    cmd_fy = 5'd20;
    cmd_col = 6'd3;
    cmd_fx = 5'd20;
    cmd_heat = 16'h7777;
    step_start = 1'b1;
    step_clear = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cmd_valid = 1'b0;
    step_start = 1'b0;
    step_clear = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (sum_valid !== 1'b0 || step_done !== 1'b0 || edge_lo_out_valid !== 1'b0 || edge_hi_out_valid !== 1'b0) begin
        $display("BENCH FAIL inputs taken in a cycle with rst_n low, at cycle %0d", cycle);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int limit;
    limit = 1100 * 4 / STENCIL_CELLS;
    lo_neighbour = 1'b1;
    hi_neighbour = 1'b1;
    lo_sent = 0;
    hi_sent = 0;
    lo_seen = 0;
    hi_seen = 0;
    for (int row = 0; row < 128; row++) begin
      for (int column = 0; column < 32; column++) begin
        grid[row][column] = 0;
        old_grid[row][column] = 0;
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    grid_clear();
    check_cells(64);

    random_shots(2500);
    drain();
    $display("random shots done, %0d partials checked", shots);

    heat_edges();
    diffusion_step(32, 1'b1, 1'b1, limit);
    check_cells(4096);

    random_shots(1500);
    shot(127, 15, 31, 31, 16'hFFFF, 10);

    diffusion_step(255, 1'b0, 1'b1, limit);
    check_cells(4096);

    diffusion_step(0, 1'b1, 1'b0, limit);
    check_cells(512);

    random_shots(500);
    shot(0, 0, 0, 0, 16'h1234, 10);
    grid_clear();
    check_cells(512);

    random_shots(300);
    reset_with_inputs();
    shot(6, 0, 4, 0, 0, 2);
    check_cells(256);
    reset_during_step();
    check_cells(512);
    random_shots(300);
    drain();

    straddle_mix(1500);
    drain();
    check_cells(512);

    $display("FIGURE stencil_cells %0d", STENCIL_CELLS);
    $display("%0d shots, %0d of them straddling, %0d errors", shots, straddling_shots, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
