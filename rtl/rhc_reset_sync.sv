// Reset synchronizer: asserted at once, released after two clock edges.
module rhc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,   // scan owns every flop in test mode
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Reset bypass so that shift and capture are not disturbed by a functional reset.
  assign rst_n = second_stage | test_mode;

endmodule
