// Shared sizes of the resist heating correction engine.
package rhc_pkg;

  localparam int STENCIL_CELLS = 4;  // cells updated per cycle in each partition, 2 or 4

  localparam int GRID_ROWS = 128;
  localparam int GRID_COLUMNS = 128;
  localparam int STRIPES = 4;
  localparam int STRIPE_COLUMNS = 32;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int CELL_BITS = 16;
  localparam int SHOT_BITS = 64;
  localparam int PARTIAL_BITS = 26;
  localparam int TABLE_ENTRIES = 32;
  localparam int OUT_QUEUE_DEPTH = 20;

endpackage
