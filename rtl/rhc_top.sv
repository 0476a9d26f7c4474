// Top level of the resist heating correction engine.
`include "rhc_pll_ratio.svh"

module rhc_top
  import rhc_pkg::*;
#(
  parameter int unsigned FB_DIV = `RHC_PLL_FB_DIV,   // 1 to 63
  parameter int unsigned OUT_DIV = `RHC_PLL_OUT_DIV  // 1 to 3
)
(
  input  logic                  ref_clk,
  input  logic                  core_rst_n,
  input  logic                  ref_rst_n,

  input  logic                  shot_in_valid,
  output logic                  shot_in_ready,
  input  logic [SHOT_BITS-1:0]  shot_in_data,

  output logic                  shot_out_valid,
  input  logic                  shot_out_ready,
  output logic [SHOT_BITS-1:0]  shot_out_data,

  output logic                  core_clk_out,
  output logic                  core_clk_out_in,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,

  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [10:0]           scan_in,
  output logic [10:0]           scan_out
);

  // CLOCKS AND RESETS
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_reset;
  logic       core_clk;
  logic       core_reset_n;
  logic       ref_reset_n;
  logic       lock_ref;
  logic [5:0] pll_fb_div;
  logic [1:0] pll_out_div;

  // Core clock: reference x FB_DIV / OUT_DIV
  assign pll_fb_div = 6'(FB_DIV);
  assign pll_out_div = 2'(OUT_DIV);

  rhc_pll u_pll (
    .REF_CLK (ref_clk),
    .RESET   (pll_reset),
    .FB_DIV  (pll_fb_div),
    .OUT_DIV (pll_out_div),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );

  rhc_clock_mux u_core_clock_mux (
    .functional_clk (pll_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (core_clk)
  );

  // FORWARDED CLOCKS
  // The layout taps both from the scan mux output, ahead of the tree, so that
  // they lead the port registers by the neighbours' own insertion.
  assign core_clk_out = core_clk;
  assign core_clk_out_in = core_clk;

  rhc_pll_ctrl u_pll_ctrl (
    .ref_clk      (ref_clk),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ref_rst_n    (ref_rst_n),
    .test_mode    (test_mode),
    .pll_lock     (pll_lock),
    .pll_reset    (pll_reset),
    .pll_fb_div   (pll_fb_div),
    .pll_out_div  (pll_out_div),
    .core_reset_n (core_reset_n),
    .ref_reset_n  (ref_reset_n),
    .lock_ref     (lock_ref)
  );

  // SHOT BUFFER
  logic                 dispatch_ready;
  logic                 head_valid;
  logic [SHOT_BITS-1:0] head_data;
  logic                 head_take;
  logic                 buffer_empty;

  rhc_shot_buffer u_shot_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .accept_enable (dispatch_ready),
    .shot_in_valid (shot_in_valid),
    .shot_in_ready (shot_in_ready),
    .shot_in_data  (shot_in_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .empty         (buffer_empty)
  );

  // DISPATCHER
  logic [15:0]          heat_gain;
  logic                 heat_gain_write;
  logic                 credit_return;
  logic                 issue;
  logic [SHOT_BITS-1:0] candidate_word;
  logic                 issue_valid;
  logic [STRIPES-1:0]   issue_involved;
  logic [STRIPES-1:0]   cmd_valid;
  logic [7:0]           cmd_row;
  logic [4:0]           cmd_fy;
  logic [7:0]           cmd_column;
  logic [4:0]           cmd_fx;
  logic [15:0]          cmd_heat;
  logic                 step_start;
  logic                 step_clear;
  logic [STRIPES-1:0]   step_done;
  logic                 clear_request;
  logic                 clear_done;
  logic                 dispatch_idle;
  logic                 step_busy;
  logic                 clear_busy;
  logic [15:0]          step_cycles;

  rhc_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .heat_gain      (heat_gain),
    .heat_gain_write(heat_gain_write),
    .credit_return  (credit_return),
    .issue          (issue),
    .candidate_word (candidate_word),
    .issue_valid    (issue_valid),
    .issue_involved (issue_involved),
    .cmd_valid      (cmd_valid),
    .cmd_row        (cmd_row),
    .cmd_fy         (cmd_fy),
    .cmd_column     (cmd_column),
    .cmd_fx         (cmd_fx),
    .cmd_heat       (cmd_heat),
    .step_start     (step_start),
    .step_clear     (step_clear),
    .step_done      (step_done),
    .clear_request  (clear_request),
    .clear_done     (clear_done),
    .ready          (dispatch_ready),
    .idle           (dispatch_idle),
    .step_busy      (step_busy),
    .clear_busy     (clear_busy),
    .step_cycles    (step_cycles)
  );

  // PARTITION LINKS
  logic [7:0]                           diffusion;
  logic [STRIPES-1:0]                   stripe_cmd_valid;
  logic [STRIPES-1:0][7:0]              stripe_cmd_row;
  logic [STRIPES-1:0][4:0]              stripe_cmd_fy;
  logic [STRIPES-1:0][5:0]              stripe_cmd_col;
  logic [STRIPES-1:0][4:0]              stripe_cmd_fx;
  logic [STRIPES-1:0][15:0]             stripe_cmd_heat;
  logic [STRIPES-1:0]                   stripe_step_start;
  logic [STRIPES-1:0]                   stripe_step_clear;
  logic [STRIPES-1:0][7:0]              stripe_cfg_diffusion;
  logic [STRIPES-1:0]                   stripe_sum_valid;
  logic [STRIPES-1:0][PARTIAL_BITS-1:0] stripe_sum_value;
  logic [STRIPES-1:0]                   stripe_step_done;
  logic [STRIPES-1:0]                   edge_lo_out_valid;
  logic [STRIPES-1:0][CELL_BITS-1:0]    edge_lo_out_data;
  logic [STRIPES-1:0]                   edge_hi_out_valid;
  logic [STRIPES-1:0][CELL_BITS-1:0]    edge_hi_out_data;
  logic [STRIPES-1:0]                   edge_lo_in_valid;
  logic [STRIPES-1:0][CELL_BITS-1:0]    edge_lo_in_data;
  logic [STRIPES-1:0]                   edge_hi_in_valid;
  logic [STRIPES-1:0][CELL_BITS-1:0]    edge_hi_in_data;
  logic [STRIPES-1:0]                   partial_valid;
  logic [STRIPES-1:0][PARTIAL_BITS-1:0] partial_value;
  logic [STRIPES-1:0][1:0]              stripe_scan_out;

  rhc_stripe_link u_link (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_row              (cmd_row),
    .cmd_fy               (cmd_fy),
    .cmd_column           (cmd_column),
    .cmd_fx               (cmd_fx),
    .cmd_heat             (cmd_heat),
    .step_start           (step_start),
    .step_clear           (step_clear),
    .cfg_diffusion        (diffusion),
    .stripe_cmd_valid     (stripe_cmd_valid),
    .stripe_cmd_row       (stripe_cmd_row),
    .stripe_cmd_fy        (stripe_cmd_fy),
    .stripe_cmd_col       (stripe_cmd_col),
    .stripe_cmd_fx        (stripe_cmd_fx),
    .stripe_cmd_heat      (stripe_cmd_heat),
    .stripe_step_start    (stripe_step_start),
    .stripe_step_clear    (stripe_step_clear),
    .stripe_cfg_diffusion (stripe_cfg_diffusion),
    .stripe_sum_valid     (stripe_sum_valid),
    .stripe_sum_value     (stripe_sum_value),
    .stripe_step_done     (stripe_step_done),
    .edge_lo_out_valid    (edge_lo_out_valid),
    .edge_lo_out_data     (edge_lo_out_data),
    .edge_hi_out_valid    (edge_hi_out_valid),
    .edge_hi_out_data     (edge_hi_out_data),
    .edge_lo_in_valid     (edge_lo_in_valid),
    .edge_lo_in_data      (edge_lo_in_data),
    .edge_hi_in_valid     (edge_hi_in_valid),
    .edge_hi_in_data      (edge_hi_in_data),
    .partial_valid        (partial_valid),
    .partial_value        (partial_value),
    .step_done            (step_done)
  );

  // PARTITIONS
  rhc_stripe u_stripe0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cmd_valid         (stripe_cmd_valid[0]),
    .cmd_row           (stripe_cmd_row[0]),
    .cmd_fy            (stripe_cmd_fy[0]),
    .cmd_col           (stripe_cmd_col[0]),
    .cmd_fx            (stripe_cmd_fx[0]),
    .cmd_heat          (stripe_cmd_heat[0]),
    .sum_valid         (stripe_sum_valid[0]),
    .sum_value         (stripe_sum_value[0]),
    .step_start        (stripe_step_start[0]),
    .step_clear        (stripe_step_clear[0]),
    .step_done         (stripe_step_done[0]),
    .edge_lo_out_valid (edge_lo_out_valid[0]),
    .edge_lo_out_data  (edge_lo_out_data[0]),
    .edge_hi_out_valid (edge_hi_out_valid[0]),
    .edge_hi_out_data  (edge_hi_out_data[0]),
    .edge_lo_in_valid  (edge_lo_in_valid[0]),
    .edge_lo_in_data   (edge_lo_in_data[0]),
    .edge_hi_in_valid  (edge_hi_in_valid[0]),
    .edge_hi_in_data   (edge_hi_in_data[0]),
    .cfg_diffusion     (stripe_cfg_diffusion[0]),
    .scan_in           (scan_in[1:0]),
    .scan_out          (stripe_scan_out[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  rhc_stripe u_stripe1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cmd_valid         (stripe_cmd_valid[1]),
    .cmd_row           (stripe_cmd_row[1]),
    .cmd_fy            (stripe_cmd_fy[1]),
    .cmd_col           (stripe_cmd_col[1]),
    .cmd_fx            (stripe_cmd_fx[1]),
    .cmd_heat          (stripe_cmd_heat[1]),
    .sum_valid         (stripe_sum_valid[1]),
    .sum_value         (stripe_sum_value[1]),
    .step_start        (stripe_step_start[1]),
    .step_clear        (stripe_step_clear[1]),
    .step_done         (stripe_step_done[1]),
    .edge_lo_out_valid (edge_lo_out_valid[1]),
    .edge_lo_out_data  (edge_lo_out_data[1]),
    .edge_hi_out_valid (edge_hi_out_valid[1]),
    .edge_hi_out_data  (edge_hi_out_data[1]),
    .edge_lo_in_valid  (edge_lo_in_valid[1]),
    .edge_lo_in_data   (edge_lo_in_data[1]),
    .edge_hi_in_valid  (edge_hi_in_valid[1]),
    .edge_hi_in_data   (edge_hi_in_data[1]),
    .cfg_diffusion     (stripe_cfg_diffusion[1]),
    .scan_in           (scan_in[3:2]),
    .scan_out          (stripe_scan_out[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  rhc_stripe u_stripe2 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cmd_valid         (stripe_cmd_valid[2]),
    .cmd_row           (stripe_cmd_row[2]),
    .cmd_fy            (stripe_cmd_fy[2]),
    .cmd_col           (stripe_cmd_col[2]),
    .cmd_fx            (stripe_cmd_fx[2]),
    .cmd_heat          (stripe_cmd_heat[2]),
    .sum_valid         (stripe_sum_valid[2]),
    .sum_value         (stripe_sum_value[2]),
    .step_start        (stripe_step_start[2]),
    .step_clear        (stripe_step_clear[2]),
    .step_done         (stripe_step_done[2]),
    .edge_lo_out_valid (edge_lo_out_valid[2]),
    .edge_lo_out_data  (edge_lo_out_data[2]),
    .edge_hi_out_valid (edge_hi_out_valid[2]),
    .edge_hi_out_data  (edge_hi_out_data[2]),
    .edge_lo_in_valid  (edge_lo_in_valid[2]),
    .edge_lo_in_data   (edge_lo_in_data[2]),
    .edge_hi_in_valid  (edge_hi_in_valid[2]),
    .edge_hi_in_data   (edge_hi_in_data[2]),
    .cfg_diffusion     (stripe_cfg_diffusion[2]),
    .scan_in           (scan_in[5:4]),
    .scan_out          (stripe_scan_out[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  rhc_stripe u_stripe3 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cmd_valid         (stripe_cmd_valid[3]),
    .cmd_row           (stripe_cmd_row[3]),
    .cmd_fy            (stripe_cmd_fy[3]),
    .cmd_col           (stripe_cmd_col[3]),
    .cmd_fx            (stripe_cmd_fx[3]),
    .cmd_heat          (stripe_cmd_heat[3]),
    .sum_valid         (stripe_sum_valid[3]),
    .sum_value         (stripe_sum_value[3]),
    .step_start        (stripe_step_start[3]),
    .step_clear        (stripe_step_clear[3]),
    .step_done         (stripe_step_done[3]),
    .edge_lo_out_valid (edge_lo_out_valid[3]),
    .edge_lo_out_data  (edge_lo_out_data[3]),
    .edge_hi_out_valid (edge_hi_out_valid[3]),
    .edge_hi_out_data  (edge_hi_out_data[3]),
    .edge_lo_in_valid  (edge_lo_in_valid[3]),
    .edge_lo_in_data   (edge_lo_in_data[3]),
    .edge_hi_in_valid  (edge_hi_in_valid[3]),
    .edge_hi_in_data   (edge_hi_in_data[3]),
    .cfg_diffusion     (stripe_cfg_diffusion[3]),
    .scan_in           (scan_in[7:6]),
    .scan_out          (stripe_scan_out[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // DOSE SCALING AND OUTPUT
  logic                 readout;
  logic                 table_write;
  logic [4:0]           table_index;
  logic [15:0]          table_data;
  logic [15:0]          table_read_data;
  logic                 result_valid;
  logic [15:0]          result_dose;
  logic                 result_clamped;
  logic [SHOT_BITS-1:0] release_word;
  logic                 word_release;
  logic [$clog2(OUT_QUEUE_DEPTH-1):0] queue_count;
  logic                 max_latency_clear;
  logic [15:0]          max_latency;

  rhc_dose_scale u_dose_scale (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .candidate_word   (candidate_word),
    .issue_valid      (issue_valid),
    .issue_involved   (issue_involved),
    .partial_valid    (partial_valid),
    .partial_value    (partial_value),
    .readout          (readout),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_data       (table_data),
    .table_read_index (table_index),
    .table_read_data  (table_read_data),
    .result_valid     (result_valid),
    .result_dose      (result_dose),
    .result_clamped   (result_clamped),
    .release_word     (release_word),
    .word_release     (word_release),
    .queue_count      (queue_count)
  );

  rhc_out_queue u_out_queue (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .in_valid          (result_valid),
    .in_dose           (result_dose),
    .shot_word         (release_word),
    .word_release      (word_release),
    .queue_count       (queue_count),
    .shot_out_valid    (shot_out_valid),
    .shot_out_ready    (shot_out_ready),
    .shot_out_data     (shot_out_data),
    .credit_return     (credit_return),
    .max_latency_clear (max_latency_clear),
    .max_latency       (max_latency)
  );

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_read_data;
  logic        dose_clamp_set;

  assign dose_clamp_set = result_valid & result_clamped;

  rhc_reg_port u_reg_port (
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pll_reset        (pll_reset),
    .pll_lock         (lock_ref),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .core_ready       (dispatch_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  rhc_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .read_data         (access_read_data),
    .readout           (readout),
    .heat_gain         (heat_gain),
    .heat_gain_write   (heat_gain_write),
    .diffusion         (diffusion),
    .clear_request     (clear_request),
    .clear_done        (clear_done),
    .max_latency_clear (max_latency_clear),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_data        (table_data),
    .buffer_empty      (buffer_empty),
    .dispatch_idle     (dispatch_idle),
    .step_busy         (step_busy),
    .clear_busy        (clear_busy),
    .in_ready          (shot_in_ready),
    .step_cycles       (step_cycles),
    .max_latency       (max_latency),
    .table_read_data   (table_read_data),
    .dose_clamp_set    (dose_clamp_set)
  );

  // SCAN
  // Partition chains 0 to 7 pass their own scan outputs; the top chains are stitched after synthesis.
  assign scan_out[7:0] = stripe_scan_out;
  assign scan_out[10:8] = 3'b000;

endmodule
