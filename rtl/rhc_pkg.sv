// Shared sizes of the resist heating correction engine.
`ifndef RHC_STENCIL_CELLS
`define RHC_STENCIL_CELLS 4
`endif

package rhc_pkg;

  localparam int STENCIL_CELLS = `RHC_STENCIL_CELLS;  // cells updated per cycle in each partition, 2 or 4

  localparam int GRID_ROWS = 128;
  localparam int GRID_COLUMNS = 128;
  localparam int STRIPES = 4;
  localparam int STRIPE_COLUMNS = 32;
`ifdef RHC_TWO_BANKS
  localparam int BANKS = 2;            // two 512x64 macros, one for each row parity
`else
  localparam int BANKS = 4;            // four 256x64 macros, skewed by word parity
`endif
  localparam int BANK_WORDS = 1024 / BANKS;
  localparam int BANK_ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int CLEAR_CYCLES = BANK_WORDS;
  localparam int CELL_BITS = 16;
  localparam int SHOT_BITS = 64;
  localparam int PARTIAL_BITS = 26;
  localparam int TABLE_ENTRIES = 32;
  localparam int OUT_QUEUE_DEPTH = 20;

endpackage
