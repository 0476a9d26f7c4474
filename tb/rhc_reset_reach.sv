// Probe of the registers that lost their reset in surviving mutants, bound into the top outside sign-off.
`timescale 1ns/1ps

module rhc_reset_reach (
  input logic       core_clk,
  input logic       core_reset_n,
  input logic       upward_valid_early,   // stages 0 and 1, which a reset of two edges leaves in stages 2 and 3
  input logic       step_start_q,         // u_stripe3
  input logic       newer_valid,          // u_stripe2, its last bank
  input logic [3:0] cmd_valid_q           // every partition
);

  logic [6:0] held;
  int resets = 0;
  int reached [7];

  // Sampled just after each edge, so the copy holds what the registers hold when a reset comes
  always @(posedge core_clk) begin
    #(0.1ns);
    if (core_reset_n === 1'b1) begin
      held = {upward_valid_early, step_start_q, newer_valid, cmd_valid_q};
    end
  end

  always @(negedge core_reset_n) begin
    resets++;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (held[bit_index] === 1'b1) begin
        reached[bit_index]++;
      end
    end
    $display("RESET REACH core reset %0d at %0.3f ns: upward_valid %b step_start_q %b newer_valid %b cmd_valid_q %b",
             resets, $realtime, held[6], held[5], held[4], held[3:0]);
    held = '0;
  end

  final begin
    $display("RESET REACH %0d core resets; held 1 at the reset: upward_valid %0d, u_stripe3 step_start_q %0d, u_stripe2 bank %0d newer_valid %0d, cmd_valid_q of stripes 3 to 0 %0d %0d %0d %0d",
             resets, reached[6], reached[5], rhc_pkg::BANKS - 1, reached[4], reached[3], reached[2], reached[1], reached[0]);
  end

endmodule

bind rhc_top rhc_reset_reach u_reset_reach (
  .core_clk           (core_clk),
  .core_reset_n       (core_reset_n),
  .upward_valid_early (|{u_link.upward_valid[1], u_link.upward_valid[0]}),
  .step_start_q       (u_stripe3.step_start_q),
  .newer_valid        (u_stripe2.g_bank[rhc_pkg::BANKS - 1].u_bank.newer_valid),
  .cmd_valid_q        ({u_stripe3.cmd_valid_q, u_stripe2.cmd_valid_q, u_stripe1.cmd_valid_q, u_stripe0.cmd_valid_q})
);
