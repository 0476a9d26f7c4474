// Resets of both domains, the PLL lock crossing and the PLL test points.
module rhc_pll_ctrl (
  input  logic       ref_clk,
  input  logic       core_clk,
  input  logic       core_rst_n,     // pin, asynchronous
  input  logic       ref_rst_n,      // pin, asynchronous
  input  logic       test_mode,

  input  logic       pll_lock,
  input  logic       pll_reset,
  input  logic [5:0] pll_fb_div,
  input  logic [1:0] pll_out_div,

  output logic       core_reset_n,
  output logic       ref_reset_n,
  output logic       lock_ref        // LOCK on the reference clock
);

  // REFERENCE DOMAIN RESET
  rhc_reset_sync u_ref_reset_sync (
    .clk         (ref_clk),
    .async_rst_n (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_reset_n)
  );

  // CORE DOMAIN RESET
  // The PLL clock stops while LOCK is low, so the core reset is asserted without a clock and this
  // synchronizer also brings LOCK into the core domain. In test mode only the pin resets the core.
  logic core_async_rst_n;

  assign core_async_rst_n = core_rst_n & (pll_lock | test_mode);

  rhc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // LOCK CONTROL POINT
  // Scan loads this register in test mode, where it stands in for LOCK; in function it follows LOCK.
  logic lock_control;
  logic lock_source;

  always_ff @(posedge ref_clk) begin
    lock_control <= pll_lock;
  end

  assign lock_source = test_mode ? lock_control : pll_lock;

  rhc_sync #(
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk      (ref_clk),
    .rst_n    (ref_reset_n),
    .data_in  (lock_source),
    .data_out (lock_ref)
  );

  // PLL INPUT OBSERVATION
  // These registers are read only by the scan chain, so synthesis must keep them.
  (* keep = "true" *) logic       observe_reset;
  (* keep = "true" *) logic [5:0] observe_fb_div;
  (* keep = "true" *) logic [1:0] observe_out_div;

  always_ff @(posedge ref_clk) begin
    observe_reset <= pll_reset;
    observe_fb_div <= pll_fb_div;
    observe_out_div <= pll_out_div;
  end

endmodule
