// Partition bench that fails when a clock gate pulses while the partition is idle.
`timescale 1ns/1ps

package rhc_gate_idle_pkg;
  bit idle;             // set after the edge of a cycle in which the partition is idle
  int idle_cycles;
  int idle_pulses;
  int gates;
endpackage

// WATCH OF ONE GATE
// Bound into every clock gate cell, so the same file serves the RTL and a netlist
// whatever the gate instances are called there.
module rhc_gate_pulse_watch (
  input logic CLK,
  input logic GCLK
);

  initial begin
    rhc_gate_idle_pkg::gates++;
  end

  always @(posedge CLK) begin
    #(2ps);
    if (GCLK === 1'b1 && rhc_gate_idle_pkg::idle) begin
      rhc_gate_idle_pkg::idle_pulses++;
      if (rhc_gate_idle_pkg::idle_pulses <= 10) begin
        $display("GATE IDLE FAIL %m: gated clock pulsed at %0.3f ns while the partition was idle", $realtime);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 rhc_gate_pulse_watch u_gate_pulse_watch (.CLK(CLK), .GCLK(GCLK));

module rhc_gate_idle_tb;

  localparam real PERIOD = 7.273;
  localparam int SETTLE_CYCLES = 32;   // longest tail of a shot, step or clear in the partition
  localparam int IDLE_WINDOW = 200;
  localparam int STEP_LIMIT = 1100;
  localparam int MIN_IDLE_CYCLES = 4 * (IDLE_WINDOW - SETTLE_CYCLES);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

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
    rhc_gate_idle_pkg::idle = (quiet > SETTLE_CYCLES);
    if (rhc_gate_idle_pkg::idle) begin
      rhc_gate_idle_pkg::idle_cycles++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_step(bit clear);
    int waited;

    @(negedge clk);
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
      $display("GATE IDLE FAIL %s not done after %0d cycles", clear ? "clear" : "step", STEP_LIMIT);
      $finish;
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
    cycles(IDLE_WINDOW);

    pulse_step(1'b1);
    cycles(IDLE_WINDOW);

    shots_at_random(60);
    cycles(IDLE_WINDOW);

    pulse_step(1'b0);
    cycles(IDLE_WINDOW);

    // A step right behind shots, as the top sends it
    shots_at_random(20);
    cycles(10);
    pulse_step(1'b0);
    cycles(IDLE_WINDOW);

    $display("GATE IDLE: %0d gates, %0d idle cycles watched, %0d gated pulses in them, %0d shots, %0d partials, %0d steps and clears",
             rhc_gate_idle_pkg::gates, rhc_gate_idle_pkg::idle_cycles, rhc_gate_idle_pkg::idle_pulses, shots, sums, dones);
    if (rhc_gate_idle_pkg::gates == 0) begin
      $display("GATE IDLE FAIL no clock gate cell found in the partition");
    end else if (rhc_gate_idle_pkg::idle_cycles < MIN_IDLE_CYCLES) begin
      $display("GATE IDLE FAIL only %0d idle cycles watched, expected at least %0d", rhc_gate_idle_pkg::idle_cycles,
               MIN_IDLE_CYCLES);
    end else if (sums != shots || dones != 3) begin
      $display("GATE IDLE FAIL %0d of %0d partials and %0d of 3 steps and clears came back", sums, shots, dones);
    end else if (rhc_gate_idle_pkg::idle_pulses != 0) begin
      $display("GATE IDLE FAIL %0d gated pulses while idle", rhc_gate_idle_pkg::idle_pulses);
    end else begin
      $display("GATE IDLE PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 20000.0);
    $display("GATE IDLE FAIL watchdog");
    $finish;
  end

endmodule
