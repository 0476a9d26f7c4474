// Partition bench that checks clock gate pulses and macro accesses against the power rules.
`timescale 1ns/1ps
`include "rhc_pll_ratio.svh"

package rhc_activity_pkg;
  localparam int MAX_UNITS = 64;
  localparam int FAILURES_SHOWN = 12;

  bit judging;                     // set once the first reset has been released
  bit idle;                        // set just after the edge of a cycle in which the partition is idle
  int idle_cycles;
  int failures;

  int gates;
  string gate_name [MAX_UNITS];
  bit gate_is_line [MAX_UNITS];
  int gate_pulses [MAX_UNITS];

  int macros;
  string macro_name [MAX_UNITS];
  int macro_bank [MAX_UNITS];
  int macro_reads [MAX_UNITS];
  int macro_writes [MAX_UNITS];

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("ACTIVITY FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int add_gate(string name);
    gate_name[gates] = name;
    gate_is_line[gates] = has_text(name, "g_line");
    gate_pulses[gates] = 0;
    gates++;
    return gates - 1;
  endfunction

  function automatic int add_macro(string name);
    macro_name[macros] = name;
    macro_bank[macros] = index_after(name, "g_bank[");
    macro_reads[macros] = 0;
    macro_writes[macros] = 0;
    macros++;
    return macros - 1;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The number written right after a part of the name, such as the 1 of "g_bank[1]"
  function automatic int index_after(string text, string part);
    int value;
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        value = 0;
        for (int position = start + part.len(); position < text.len() && text[position] >= "0" && text[position] <= "9";
             position++) begin
          value = value * 10 + (text[position] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic void clear_counts();
    for (int index = 0; index < gates; index++) begin
      gate_pulses[index] = 0;
    end
    for (int index = 0; index < macros; index++) begin
      macro_reads[index] = 0;
      macro_writes[index] = 0;
    end
  endfunction
endpackage

// WATCHES
// Bound into every clock gate cell and every bank macro, so the same file serves the RTL and a
// netlist whatever the instances are called there.
module rhc_gate_pulse_watch (
  input logic CLK,
  input logic GCLK
);

  int index;

  initial begin
    index = rhc_activity_pkg::add_gate($sformatf("%m"));
  end

  // The gated clock is high just after an edge that it passed
  always @(posedge CLK) begin
    #(2ps);
    if (GCLK === 1'b1) begin
      rhc_activity_pkg::gate_pulses[index]++;
      if (rhc_activity_pkg::idle) begin
        rhc_activity_pkg::fail($sformatf("%s pulsed while the partition was idle", rhc_activity_pkg::gate_name[index]));
      end
    end
  end

endmodule

module rhc_macro_access_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  int index;

  initial begin
    index = rhc_activity_pkg::add_macro($sformatf("%m"));
  end

  always @(posedge A_CLK) begin
    if (rhc_activity_pkg::judging && A_REN !== ~A_WEN) begin
      rhc_activity_pkg::fail($sformatf("%s: A_REN %b with A_WEN %b", rhc_activity_pkg::macro_name[index], A_REN, A_WEN));
    end
    if (A_MEN === 1'b1) begin
      if (A_WEN === 1'b1) begin
        rhc_activity_pkg::macro_writes[index]++;
      end else begin
        rhc_activity_pkg::macro_reads[index]++;
      end
      if (rhc_activity_pkg::idle) begin
        rhc_activity_pkg::fail($sformatf("%s enabled while the partition was idle", rhc_activity_pkg::macro_name[index]));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 rhc_gate_pulse_watch u_gate_pulse_watch (.CLK(CLK), .GCLK(GCLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist rhc_macro_access_watch u_macro_access_watch (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rhc_macro_access_watch u_macro_access_watch (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

module rhc_stripe_activity_tb;

  import rhc_activity_pkg::*;

  localparam int SETTLE_CYCLES = 32;   // longest tail of a shot, step or clear in the partition
  localparam int IDLE_WINDOW = 200;
  localparam int STEP_LIMIT = 1100 * 4 / rhc_pkg::STENCIL_CELLS;
  localparam int MIN_IDLE_CYCLES = 4 * (IDLE_WINDOW - SETTLE_CYCLES);
  localparam int LINE_GATES = 8;
  localparam int ROWS = 128;

  // BANK SETTING
  // Each bank holds ROWS / BANKS rows of eight words. Commands come three or more cycles apart,
  // which every bank setting allows.
  localparam int BANKS = rhc_pkg::BANKS;
  localparam int BANK_WORDS = ROWS / BANKS * 8;

  // Reads of one bank in a step. At four banks every word is read once as the south row, and the
  // centre row 11 words a sweep from the two banks of its parity. At two banks every word is read
  // once as the centre row and once as the south row, but for row 0, of which the south read takes
  // word 7 alone, for the higher stripe. Rows 128 and -1 read as zeros without an access.
  function automatic int step_reads(int bank);
    if (BANKS == 4) begin
      return BANK_WORDS + 11 * ROWS / BANKS;
    end
    return 2 * BANK_WORDS - ((bank == 0) ? 7 : 0);
  endfunction

  // Without +period_ns the clock is the core clock of the PLL ratio that the design is built
  // with, from the 40 ns reference.
  real period_ns = 40.0 * `RHC_PLL_OUT_DIV / `RHC_PLL_FB_DIV;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // PARTITION
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_row = '0;
  logic [4:0]  cmd_fy = '0;
  logic [5:0]  cmd_col = '0;
  logic [4:0]  cmd_fx = '0;
  logic [15:0] cmd_heat = '0;
  logic        step_start = 1'b0;
  logic        step_clear = 1'b0;
  logic [7:0]  cfg_diffusion = 8'h10;
  logic        sum_valid;
  logic [25:0] sum_value;
  logic        step_done;
  logic        edge_lo_out_valid;
  logic [15:0] edge_lo_out_data;
  logic        edge_hi_out_valid;
  logic [15:0] edge_hi_out_data;
  logic        edge_lo_in_valid;
  logic [15:0] edge_lo_in_data;
  logic        edge_hi_in_valid;
  logic [15:0] edge_hi_in_data;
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

  // EDGE RELAY
  // Four stages as in the top; each edge output comes back as the other side's input,
  // which gives the step both neighbours.
  logic [3:0]       relay_lo_valid;
  logic [3:0]       relay_hi_valid;
  logic [3:0][15:0] relay_lo_data;
  logic [3:0][15:0] relay_hi_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      relay_lo_valid <= '0;
      relay_hi_valid <= '0;
    end else begin
      relay_lo_valid <= {relay_lo_valid[2:0], edge_hi_out_valid};
      relay_hi_valid <= {relay_hi_valid[2:0], edge_lo_out_valid};
    end
    relay_lo_data <= {relay_lo_data[2:0], edge_hi_out_data};
    relay_hi_data <= {relay_hi_data[2:0], edge_lo_out_data};
  end

  assign edge_lo_in_valid = relay_lo_valid[3];
  assign edge_lo_in_data = relay_lo_valid[3] ? relay_lo_data[3] : 16'h0000;
  assign edge_hi_in_valid = relay_hi_valid[3];
  assign edge_hi_in_data = relay_hi_valid[3] ? relay_hi_data[3] : 16'h0000;

  // IDLE TRACKING
  // Just after each rising edge the ports hold what the gates' latches took for that edge.
  // The partition is idle once nothing has happened at its inputs for SETTLE_CYCLES and no
  // step or clear is running.
  bit running = 1'b0;
  int quiet = 0;
  int sums = 0;
  int dones = 0;

  always @(posedge clk) begin
    #(1ps);
    if (step_start || step_clear) begin
      running = 1'b1;
    end
    if (step_done === 1'b1) begin
      running = 1'b0;
      dones++;
    end
    if (sum_valid === 1'b1) begin
      sums++;
    end
    if (rst_n !== 1'b1 || running || cmd_valid || step_start || step_clear || edge_lo_in_valid || edge_hi_in_valid) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    idle = (quiet > SETTLE_CYCLES);
    if (idle) begin
      idle_cycles++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A step or clear from its start pulse to a few cycles after step_done
  task automatic pulse_step(bit clear);
    int waited;

    @(negedge clk);
    clear_counts();
    step_start = !clear;
    step_clear = clear;
    @(negedge clk);
    step_start = 1'b0;
    step_clear = 1'b0;
    waited = 0;
    while (step_done !== 1'b1 && waited < STEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (step_done !== 1'b1) begin
      fail($sformatf("%s not done after %0d cycles", clear ? "clear" : "step", STEP_LIMIT));
      $finish;
    end
    cycles(4);
  endtask

  // A clear writes every word of every bank once and reads none
  task automatic check_clear();
    for (int index = 0; index < macros; index++) begin
      if (macro_reads[index] != 0 || macro_writes[index] != BANK_WORDS) begin
        fail($sformatf("clear: %s read %0d and wrote %0d words, expected 0 and %0d", macro_name[index],
                       macro_reads[index], macro_writes[index], BANK_WORDS));
      end
    end
  endtask

  // A step reads each old row as the south row and again as the centre row, and writes each new
  // row once. Each north line buffer word loads once for every row read.
  task automatic check_step();
    int line_gates;

    for (int index = 0; index < macros; index++) begin
      if (macro_bank[index] < 0 || macro_bank[index] >= BANKS || macro_reads[index] != step_reads(macro_bank[index]) ||
          macro_writes[index] != BANK_WORDS) begin
        fail($sformatf("step: %s (bank %0d) read %0d and wrote %0d words, expected %0d and %0d", macro_name[index],
                       macro_bank[index], macro_reads[index], macro_writes[index], step_reads(macro_bank[index]),
                       BANK_WORDS));
      end
    end
    line_gates = 0;
    for (int index = 0; index < gates; index++) begin
      if (gate_is_line[index]) begin
        line_gates++;
        if (gate_pulses[index] != ROWS) begin
          fail($sformatf("step: %s pulsed %0d times, expected %0d", gate_name[index], gate_pulses[index], ROWS));
        end
      end
    end
    if (line_gates != LINE_GATES) begin
      fail($sformatf("%0d line buffer gates found, expected %0d", line_gates, LINE_GATES));
    end
  endtask

  int shots = 0;

  task automatic shots_at_random(int count);
    repeat (count) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_row = 8'($urandom_range(0, 127));
      cmd_fy = 5'($urandom);
      cmd_col = 6'($urandom_range(0, 30));
      cmd_fx = 5'($urandom);
      cmd_heat = 16'($urandom_range(16'h0100, 16'h4000));
      shots++;
      @(negedge clk);
      cmd_valid = 1'b0;
      cycles($urandom_range(1, 4));
    end
  endtask

  initial begin
    cycles(4);
    rst_n = 1'b1;
    judging = 1'b1;
    cycles(IDLE_WINDOW);

    pulse_step(1'b1);
    check_clear();
    cycles(IDLE_WINDOW);

    shots_at_random(60);
    cycles(IDLE_WINDOW);

    pulse_step(1'b0);
    check_step();
    cycles(IDLE_WINDOW);

    // A step right behind shots, as the top sends it
    shots_at_random(20);
    cycles(10);
    pulse_step(1'b0);
    check_step();
    cycles(IDLE_WINDOW);

    $display("ACTIVITY: %0d gates, %0d macros, %0d idle cycles watched, %0d shots, %0d partials, %0d steps and clears, clock %0.3f ns",
             gates, macros, idle_cycles, shots, sums, dones, period_ns);
    if (gates == 0 || macros != BANKS) begin
      fail($sformatf("%0d clock gate cells and %0d bank macros found, expected some and %0d", gates, macros, BANKS));
    end
    if (idle_cycles < MIN_IDLE_CYCLES) begin
      fail($sformatf("only %0d idle cycles watched, expected at least %0d", idle_cycles, MIN_IDLE_CYCLES));
    end
    if (sums != shots || dones != 3) begin
      fail($sformatf("%0d of %0d partials and %0d of 3 steps and clears came back", sums, shots, dones));
    end
    if (failures == 0) begin
      $display("ACTIVITY PASS");
    end else begin
      $display("ACTIVITY FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(period_ns * 20000.0);
    fail("watchdog");
    $finish;
  end

endmodule
