// Diffusion step and grid clear of one partition.
module rhc_stencil
  import rhc_pkg::*;
#(
  parameter int CELLS = STENCIL_CELLS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_start,         // from the partition's input registers
  input  logic        step_clear,
  input  logic [7:0]  cfg_diffusion,

  output logic [BANKS-1:0]             sweep_enable,
  output logic [BANKS-1:0]             sweep_write,
  output logic [BANK_ADDRESS_BITS-1:0] sweep_address [BANKS],
  output logic [63:0]                  sweep_data,
  output logic                         clear_enable,
  output logic [BANK_ADDRESS_BITS-1:0] clear_address,
  input  logic [63:0]                  capture_data [BANKS],

  input  logic        edge_lo_in_valid,   // from the partition's input registers
  input  logic [15:0] edge_lo_in_data,
  input  logic        edge_hi_in_valid,
  input  logic [15:0] edge_hi_in_data,
  output logic        edge_lo_out_valid,
  output logic [15:0] edge_lo_out_data,
  output logic        edge_hi_out_valid,
  output logic [15:0] edge_hi_out_data,

  output logic        step_done,
  output logic        busy
);

  localparam int HALVES = 4 / CELLS;          // cycles spent on one word
  localparam int CHAIN_DEPTH = (CELLS == 4) ? 2 : (BANKS == 4) ? 5 : 1;
  localparam int LAST_SWEEP = 129;            // writes of new row 127
  localparam int LAST_SLOT = (BANKS == 2) ? 4 : 7;
  localparam int LAST_HALF = (BANKS == 2) ? 1 : 0;

  // SLOT TOKENS
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [2:0] word;
    logic [1:0] bank;
    logic       has_row;     // a row was read for this slot
    logic       compute;     // a new row is computed in this sweep
    logic       south_zero;  // row 128 lies outside the grid
    logic       first;       // sweep 0: row -1 reads as zero
  } token_t;

  // SEQUENCER
  logic       step_running;
  logic [7:0] sweep;                          // row read in this sweep
  logic [2:0] slot;
  logic       half;
  logic [7:0] diffusion;
  logic       clear_running;
  logic [BANK_ADDRESS_BITS-1:0] clear_count;
  logic [2:0] word;
  logic       last_slot;
  logic       step_last;
  logic       clear_last;

  // Word order 0, 7, 1, 2, ..., 6 sends both edge words early in each sweep. With two banks the
  // centre row is read in plain order and the south row's word 7 goes first instead.
  always_comb begin
    if (BANKS == 2) begin
      word = slot;
    end else begin
      case (slot)
        3'd0: word = 3'd0;
        3'd1: word = 3'd7;
        default: word = slot - 3'd1;
      endcase
    end
  end

  // STEP CLOCKS
  // The sequencer and the slot tokens run from a start until the last token has left, and
  // the datapath only while a step runs. The step's last write is in its last running
  // cycle, so nothing that it needs loads later.
  token_t     token_access;
  token_t     token_capture;
  token_t     token_compute;               // lanes' input stage
  logic [63:0] held_center;                // two banks: centre word of the word computed
  logic [63:0] held_south;                 // two banks: south word 7, read first
  logic       control_enable;
  logic       control_clk;
  logic       datapath_clk;

  logic       compute_pending;            // two-bank compute tokens still in flight

  assign control_enable = step_start | step_clear | step_running | clear_running | step_done | token_capture.valid
                        | compute_pending;

  rhc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rhc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (step_running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  assign last_slot = (slot == 3'd7) && (half == 1'(HALVES - 1));
  assign step_last = step_running && (sweep == 8'(LAST_SWEEP)) && (slot == 3'(LAST_SLOT)) && (half == 1'(LAST_HALF));
  assign clear_last = clear_running && (clear_count == BANK_ADDRESS_BITS'(CLEAR_CYCLES - 1));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_running <= 1'b0;
      sweep <= '0;
      slot <= '0;
      half <= 1'b0;
      diffusion <= '0;
      clear_running <= 1'b0;
      clear_count <= '0;
      step_done <= 1'b0;
    end else begin
      step_done <= step_last | clear_last;

      if (step_start) begin
        step_running <= 1'b1;
        sweep <= '0;
        slot <= '0;
        half <= 1'b0;
        diffusion <= cfg_diffusion;
      end else if (step_running) begin
        if (step_last) begin
          step_running <= 1'b0;
        end
        if (HALVES == 2) begin
          half <= ~half;
        end
        if (half == 1'(HALVES - 1)) begin
          slot <= slot + 3'd1;
        end
        if (last_slot) begin
          sweep <= sweep + 8'd1;
        end
      end

      if (step_clear) begin
        clear_running <= 1'b1;
        clear_count <= '0;
      end else if (clear_running) begin
        clear_count <= clear_count + 1'b1;
        if (clear_last) begin
          clear_running <= 1'b0;
        end
      end
    end
  end

  assign busy = step_running | clear_running;
  assign clear_enable = clear_running;
  assign clear_address = clear_count;

  // BANK ACCESSES
  // Sweep j reads row j and writes new row j - 2, always two banks apart. The other two banks
  // hold row j - 1 and are idle, so its centre words are read again from them in the slot
  // that uses each word.
  logic       access_cycle;
  logic       read_now;
  logic       write_now;
  logic       center_now;
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [7:0] write_row;
  logic [7:0] center_row;
  logic [1:0] even_bank;                      // row j - 1, even words
  logic [1:0] odd_bank;                       // row j - 1, odd words
  logic       even_read;
  logic       odd_read;
  logic [2:0] even_word;
  logic [2:0] odd_word;
  logic [7:0] read_word_address;
  logic [7:0] write_word_address;
  logic [7:0] even_word_address;
  logic [7:0] odd_word_address;
  logic [63:0] chain [CHAIN_DEPTH];

  assign access_cycle = step_running && !half;
  assign read_now = access_cycle && (sweep < 8'd128);
  assign write_now = access_cycle && (sweep >= 8'd2);
  assign center_now = access_cycle && (sweep != 8'd0) && (sweep <= 8'd128);
  assign read_bank = sweep[1:0] + {word[0], 1'b0};
  assign write_bank = read_bank ^ 2'b10;
  assign write_row = sweep - 8'd2;
  assign center_row = sweep - 8'd1;
  assign even_bank = center_row[1:0];
  assign odd_bank = even_bank ^ 2'b10;
  assign read_word_address = {sweep[6:2], word};
  assign write_word_address = {write_row[6:2], word};
  assign even_word_address = {center_row[6:2], even_word};
  assign odd_word_address = {center_row[6:2], odd_word};
  assign sweep_data = chain[CHAIN_DEPTH - 1];

  // Centre reads by slot
  // Each slot reads its own word and the neighbour word of the other parity. A bank that is
  // not read keeps its capture, which then still serves the next slot.
  always_comb begin
    even_read = 1'b0;
    odd_read = 1'b0;
    even_word = 3'd0;
    odd_word = 3'd1;
    case (slot)
      3'd0: begin
        even_read = 1'b1;
        odd_read = 1'b1;
      end
      3'd1: begin
        even_read = 1'b1;
        odd_read = 1'b1;
        even_word = 3'd6;
        odd_word = 3'd7;
      end
      3'd2: begin
        even_read = 1'b1;
        odd_read = 1'b1;
        even_word = 3'd2;
      end
      3'd3: begin
        odd_read = 1'b1;
        odd_word = 3'd3;
      end
      3'd4: begin
        even_read = 1'b1;
        even_word = 3'd4;
      end
      3'd5: begin
        odd_read = 1'b1;
        odd_word = 3'd5;
      end
      3'd6: begin
        even_read = 1'b1;
        even_word = 3'd6;
      end
      default: begin
        odd_read = 1'b1;
        odd_word = 3'd7;
      end
    endcase
  end

  // Two banks
  // Sweep k computes row k - 1. In the first cycle of each slot the centre bank reads that row's
  // word in plain order and the other bank the south row k, word 7 first. In the second cycle a
  // new word is written in place, two slots after its last lane result: words 3 to 7 of row
  // k - 2 in slots 0 to 4 and words 0 to 2 of row k - 1 in slots 5 to 7.
  logic [7:0] pair_center_row;
  logic [7:0] pair_late_row;
  logic [2:0] pair_south_word;
  logic       pair_center_read;
  logic       pair_south_read;
  logic       pair_write;
  logic [7:0] pair_write_row;
  logic [2:0] pair_write_word;

  assign pair_center_row = sweep - 8'd1;
  assign pair_late_row = sweep - 8'd2;
  assign pair_south_word = (slot == 3'd0) ? 3'd7 : slot - 3'd1;
  assign pair_center_read = access_cycle && (sweep != 8'd0) && (sweep <= 8'd128);
  assign pair_south_read = access_cycle && (sweep < 8'd128) && ((sweep != 8'd0) || (slot == 3'd0));
  assign pair_write = step_running && half
                   && ((slot <= 3'd4) ? ((sweep >= 8'd2) && (sweep <= 8'd129)) : ((sweep != 8'd0) && (sweep <= 8'd128)));
  assign pair_write_row = (slot <= 3'd4) ? pair_late_row : pair_center_row;
  assign pair_write_word = (slot <= 3'd4) ? slot + 3'd3 : slot - 3'd5;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (BANKS == 2) begin
        sweep_enable[bank] = (pair_center_read && (pair_center_row[0] == bank[0]))
                          || (pair_south_read && (sweep[0] == bank[0]))
                          || (pair_write && (pair_write_row[0] == bank[0]));
        sweep_write[bank] = pair_write && (pair_write_row[0] == bank[0]);
        if (sweep_write[bank]) begin
          sweep_address[bank] = BANK_ADDRESS_BITS'({pair_write_row[6:1], pair_write_word});
        end else if (pair_center_row[0] == bank[0]) begin
          sweep_address[bank] = BANK_ADDRESS_BITS'({pair_center_row[6:1], slot});
        end else begin
          sweep_address[bank] = BANK_ADDRESS_BITS'({sweep[6:1], pair_south_word});
        end
      end else begin
        sweep_enable[bank] = (read_now && (read_bank == bank[1:0]))
                          || (write_now && (write_bank == bank[1:0]))
                          || (center_now && even_read && (even_bank == bank[1:0]))
                          || (center_now && odd_read && (odd_bank == bank[1:0]));
        sweep_write[bank] = write_now && (write_bank == bank[1:0]);
        if (sweep_write[bank]) begin
          sweep_address[bank] = write_word_address;
        end else if (even_bank == bank[1:0]) begin
          sweep_address[bank] = even_word_address;
        end else if (odd_bank == bank[1:0]) begin
          sweep_address[bank] = odd_word_address;
        end else begin
          sweep_address[bank] = read_word_address;
        end
      end
    end
  end

  // TOKEN PIPELINE
  token_t token_lane [4];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_access <= '0;
      token_capture <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        token_lane[stage] <= '0;
      end
    end else begin
      token_access.valid <= step_running;
      token_access.half <= half;
      token_access.word <= word;
      token_access.bank <= (BANKS == 2) ? {1'b0, ~sweep[0]} : read_bank;
      token_access.has_row <= (sweep < 8'd128);
      token_access.compute <= (sweep != 8'd0) && (sweep <= 8'd128);
      token_access.south_zero <= (sweep == 8'd128);
      token_access.first <= (sweep == 8'd0);
      token_capture <= token_access;
      token_lane[0] <= token_compute;
      for (int stage = 1; stage < 4; stage++) begin
        token_lane[stage] <= token_lane[stage - 1];
      end
    end
  end

  // COMPUTE TOKEN
  // With four banks a word is computed in its capture cycle. With two, the word read in a slot
  // is computed two cycles after its capture, once the next centre word and its south word are
  // there.
  if (BANKS == 2) begin : g_pair
    token_t      compute_delay [2];
    logic [63:0] center_q;
    logic [63:0] south_q;

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        compute_delay[0] <= '0;
        compute_delay[1] <= '0;
      end else begin
        compute_delay[0] <= token_capture;
        compute_delay[1] <= compute_delay[0];
      end
    end

    // The centre word leaves its capture flops when the next one is read, and the south row's
    // word 7 when word 0 is, so both are held.
    always_ff @(posedge datapath_clk) begin
      if (token_capture.valid && token_capture.half && token_capture.compute) begin
        center_q <= capture_data[token_capture.bank[0]];
      end
      if (token_capture.valid && token_capture.half && token_capture.has_row && (token_capture.word == 3'd0)) begin
        south_q <= capture_data[~token_capture.bank[0]];
      end
    end

    assign token_compute = compute_delay[1];
    assign compute_pending = compute_delay[0].valid | compute_delay[1].valid;
    assign held_center = center_q;
    assign held_south = south_q;
  end else begin : g_quad
    assign token_compute = token_capture;
    assign compute_pending = 1'b0;
    assign held_center = '0;
    assign held_south = '0;
  end

  // CENTRE ROW
  // The centre word is in its own bank's capture, and the cells beside it in the other bank of
  // row j - 1. Both read zero between steps, as the south word does, so that the shot reads do
  // not ripple into the lanes. With two banks the centre word is held, the east cell is lane 0
  // of the next centre word in the centre bank's capture, and the south word is in the other
  // bank's.
  logic [63:0] incoming;
  logic        word_done;
  logic [1:0]  center_bank;
  logic [1:0]  side_bank;
  logic [63:0] center_word;
  logic [63:0] side_word;
  logic [63:0] pair_next;
  logic [63:0] pair_south;

  assign incoming = token_capture.valid ? capture_data[token_capture.bank] : '0;
  assign word_done = token_compute.valid && (token_compute.half == 1'(HALVES - 1));
  assign center_bank = token_capture.bank - 2'd1;
  assign side_bank = token_capture.bank + 2'd1;
  assign center_word = (BANKS == 2) ? held_center : (token_capture.valid ? capture_data[center_bank] : '0);
  assign side_word = token_capture.valid ? capture_data[side_bank] : '0;
  assign pair_next = token_compute.valid ? capture_data[token_compute.bank[0]] : '0;
  assign pair_south = !token_compute.valid ? '0 : (token_compute.word == 3'd7) ? held_south : capture_data[~token_compute.bank[0]];

  // NORTH LINE BUFFER
  // In sweep j line_north holds row j - 2. A word loads the centre word on its last half, so
  // that at two cells the second half still takes the old row as north.
  logic [7:0]  line_load;
  logic [7:0]  line_clk;
  logic [63:0] north_next;
  logic [63:0] line_north [8];

  assign north_next = token_compute.first ? '0 : center_word;

  for (genvar p = 0; p < 8; p++) begin : g_line
    assign line_load[p] = word_done && token_compute.has_row && (token_compute.word == 3'(p));

    rhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_load[p]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[p])
    );

    logic [63:0] north_q;

    always_ff @(posedge line_clk[p]) begin
      north_q <= north_next;
    end

    assign line_north[p] = north_q;
  end

  // WEST CARRY
  // Word 7 does not load the carry, because word 1 follows it and takes lane 3 of word 0.
  logic [15:0] west_carry;

  always_ff @(posedge datapath_clk) begin
    if (word_done && (token_compute.word != 3'd7)) begin
      west_carry <= center_word[63:48];
    end
  end

  // EDGE INPUTS
  logic        lo_have;
  logic        hi_have;
  logic [15:0] lo_hold;
  logic [15:0] hi_hold;
  logic        lo_use;
  logic        hi_use;
  logic [15:0] lo_cell;
  logic [15:0] hi_cell;

  assign lo_use = token_compute.valid && token_compute.compute && (token_compute.word == 3'd0) && !token_compute.half;
  assign hi_use = token_compute.valid && token_compute.compute && (token_compute.word == 3'd7) && (token_compute.half == 1'(HALVES - 1));
  assign lo_cell = lo_have ? lo_hold : edge_lo_in_data;
  assign hi_cell = hi_have ? hi_hold : edge_hi_in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_have <= 1'b0;
      hi_have <= 1'b0;
    end else begin
      lo_have <= lo_use ? (lo_have & edge_lo_in_valid) : (lo_have | edge_lo_in_valid);
      hi_have <= hi_use ? (hi_have & edge_hi_in_valid) : (hi_have | edge_hi_in_valid);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (edge_lo_in_valid) begin
      lo_hold <= edge_lo_in_data;
    end
    if (edge_hi_in_valid) begin
      hi_hold <= edge_hi_in_data;
    end
  end

  // EDGE OUTPUTS
  logic lo_send;
  logic hi_send;

  // With two banks the lower stripe gets lane 0 of centre word 0 and the higher one lane 3 of
  // south word 7, both read in slot 0 (section Diffusion step of the two-bank grade).
  logic [63:0] lo_source;
  logic [63:0] hi_source;

  assign lo_send = token_capture.valid && ((BANKS == 2) ? token_capture.compute : token_capture.has_row)
                && !token_capture.half && (token_capture.word == 3'd0);
  assign hi_send = token_capture.valid && token_capture.has_row && !token_capture.half
                && (token_capture.word == ((BANKS == 2) ? 3'd0 : 3'd7));
  assign lo_source = (BANKS == 2) ? capture_data[token_capture.bank[0]] : incoming;
  assign hi_source = (BANKS == 2) ? capture_data[~token_capture.bank[0]] : incoming;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_lo_out_valid <= 1'b0;
      edge_hi_out_valid <= 1'b0;
      edge_lo_out_data <= '0;
      edge_hi_out_data <= '0;
    end else begin
      edge_lo_out_valid <= lo_send;
      edge_hi_out_valid <= hi_send;
      edge_lo_out_data <= lo_send ? lo_source[15:0] : 16'h0000;
      edge_hi_out_data <= hi_send ? hi_source[63:48] : 16'h0000;
    end
  end

  // LANE OPERANDS
  logic [63:0] north_word;
  logic [63:0] south_word;
  logic [15:0] west_cell;
  logic [15:0] east_cell;
  logic [15:0] row_cell [6];               // west cell, four centre cells, east cell

  assign north_word = line_north[token_compute.word];
  assign south_word = token_compute.south_zero ? '0 : (BANKS == 2) ? pair_south : incoming;

  always_comb begin
    case (token_compute.word)
      3'd0: west_cell = lo_cell;
      3'd7: west_cell = (BANKS == 2) ? west_carry : side_word[63:48];
      default: west_cell = west_carry;
    endcase
    if (token_compute.word == 3'd7) begin
      east_cell = hi_cell;
    end else if (BANKS == 2) begin
      east_cell = pair_next[15:0];
    end else begin
      east_cell = side_word[15:0];
    end
    row_cell[0] = west_cell;
    for (int lane = 0; lane < 4; lane++) begin
      row_cell[lane + 1] = center_word[16 * lane +: 16];
    end
    row_cell[5] = east_cell;
  end

  // LANES
  logic [15:0] lane_result [CELLS];

  for (genvar i = 0; i < CELLS; i++) begin : g_lane
    logic [15:0] center;
    logic [15:0] north;
    logic [15:0] south;
    logic [15:0] west;
    logic [15:0] east;

    if (CELLS == 4) begin : g_full
      assign center = row_cell[i + 1];
      assign north = north_word[16 * i +: 16];
      assign south = south_word[16 * i +: 16];
      assign west = row_cell[i];
      assign east = row_cell[i + 2];
    end else begin : g_split
      assign center = token_compute.half ? row_cell[i + 3] : row_cell[i + 1];
      assign north = token_compute.half ? north_word[16 * (i + 2) +: 16] : north_word[16 * i +: 16];
      assign south = token_compute.half ? south_word[16 * (i + 2) +: 16] : south_word[16 * i +: 16];
      assign west = token_compute.half ? row_cell[i + 2] : row_cell[i];
      assign east = token_compute.half ? row_cell[i + 4] : row_cell[i + 2];
    end

    rhc_stencil_lane u_lane (
      .clk       (datapath_clk),
      .center    (center),
      .north     (north),
      .south     (south),
      .west      (west),
      .east      (east),
      .diffusion (diffusion),
      .result    (lane_result[i])
    );
  end

  // WRITE DELAY
  // A new word waits one sweep, so that it is written while the row two below is read.
  logic [63:0] new_word;
  logic        chain_shift;

  if (CELLS == 4) begin : g_word_full
    assign new_word = {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
    assign chain_shift = 1'b1;
  end else begin : g_word_split
    logic [31:0] low_result;

    always_ff @(posedge datapath_clk) begin
      if (!token_lane[3].half) begin
        low_result <= {lane_result[1], lane_result[0]};
      end
    end

    assign new_word = {lane_result[1], lane_result[0], low_result};
    assign chain_shift = token_lane[3].half;
  end

  always_ff @(posedge datapath_clk) begin
    if (chain_shift) begin
      chain[0] <= new_word;
      for (int stage = 1; stage < CHAIN_DEPTH; stage++) begin
        chain[stage] <= chain[stage - 1];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lo_use && !lo_have && !edge_lo_in_valid))
        else $error("rhc_stencil: edge cell from the lower stripe used before it arrived");
      assert (!(hi_use && !hi_have && !edge_hi_in_valid))
        else $error("rhc_stencil: edge cell from the higher stripe used before it arrived");
      assert (!(!lo_use && lo_have && edge_lo_in_valid))
        else $error("rhc_stencil: edge cell from the lower stripe overwritten before use");
      assert (!(!hi_use && hi_have && edge_hi_in_valid))
        else $error("rhc_stencil: edge cell from the higher stripe overwritten before use");
      assert (!((step_start || step_clear) && (lo_have || hi_have)))
        else $error("rhc_stencil: edge cell left over from the previous step");
      assert (!((step_start || step_clear) && busy))
        else $error("rhc_stencil: step or clear started while busy");
      assert (!(step_start && step_clear))
        else $error("rhc_stencil: step and clear started together");
    end
  end

  initial begin
    assert (CELLS == 4 || CELLS == 2)
      else $error("rhc_stencil: STENCIL_CELLS must be 2 or 4");
  end

endmodule
