`timescale 1ns/1ps
// Behavioural model of the PLL: output period is the reference period times OUT_DIV / FB_DIV.
module rhc_pll (
  input  logic       REF_CLK,
  input  logic       RESET,
  input  logic [5:0] FB_DIV,
  input  logic [1:0] OUT_DIV,
  output logic       CLK_OUT,
  output logic       LOCK
);

  localparam int LOCK_CYCLES = 20;       // reference cycles from the fall of RESET to lock
  localparam realtime LOCK_DELAY = 1.3;  // LOCK moves away from the reference edge

  realtime last_edge;
  realtime reference_period;
  realtime half_period;
  int      locked_cycles;
  logic    lock_due;   // the twentieth reference edge after RESET has passed
  logic    lock_late;

  initial begin
    last_edge = 0.0;
    reference_period = 40.0;
    locked_cycles = 0;
    lock_due = 1'b0;
    lock_late = 1'b0;
    CLK_OUT = 1'b0;
  end

  // REFERENCE PERIOD
  always @(posedge REF_CLK) begin
    if (last_edge > 0.0) begin
      reference_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // LOCK
  // LOCK falls with RESET at once and rises a little after a reference edge.
  always @(posedge REF_CLK or posedge RESET) begin
    if (RESET) begin
      locked_cycles = 0;
      lock_due = 1'b0;
    end else if (locked_cycles < LOCK_CYCLES) begin
      locked_cycles = locked_cycles + 1;
      lock_due = (locked_cycles == LOCK_CYCLES);
    end
  end

  always @(lock_due) begin
    #(LOCK_DELAY);
    lock_late = lock_due;
  end

  assign LOCK = lock_due & lock_late;

  // OUTPUT CLOCK
  // The clock stays low while the PLL is not locked.
  always begin
    if (FB_DIV != 6'd0) begin
      half_period = reference_period * OUT_DIV / (2.0 * FB_DIV);
    end else begin
      half_period = reference_period / 2.0;
    end
    #(half_period);
    CLK_OUT = LOCK ? ~CLK_OUT : 1'b0;
  end

endmodule
