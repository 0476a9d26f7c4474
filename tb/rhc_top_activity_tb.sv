// Top bench that checks the top's clock gate pulses and macro accesses against the power rules.
`timescale 1ns/1ps
`include "rhc_pll_ratio.svh"

package rhc_top_activity_pkg;
  localparam int MAX_GATES = 512;
  localparam int MAX_MACROS = 32;
  localparam int HISTORY = 64;          // cycles of samples kept for the rules
  localparam int FAILURES_SHOWN = 16;

  typedef enum int {
    GROUP_PARTITION,
    GROUP_LINE,
    GROUP_SKID,
    GROUP_CAPTURE,
    GROUP_HEAD,
    GROUP_CANDIDATE,
    GROUP_HEAT,
    GROUP_ISSUE,
    GROUP_COMMAND,
    GROUP_LINK_PARTIAL,
    GROUP_UPWARD,
    GROUP_DOWNWARD,
    GROUP_DIFFUSION,
    GROUP_WORD,
    GROUP_WORD_DOSE,
    GROUP_STAGE,
    GROUP_TABLE,
    GROUP_PARTIAL,
    GROUP_OUT_ENTRY,
    GROUP_UNKNOWN
  } group_t;

  int cycle;                       // core edges since the start
  bit test_mode_on;
  int failures;

  // Clock gates
  int     gates;
  string  gate_name [MAX_GATES];
  group_t gate_group [MAX_GATES];
  int     gate_stripe [MAX_GATES];  // -1 for a gate of the top
  int     gate_index [MAX_GATES];   // slot, macro, stripe, stage or entry
  int     gate_pair [MAX_GATES];    // relay pair
  bit     gate_pulse [MAX_GATES][HISTORY];
  bit     gate_unknown [MAX_GATES][HISTORY];
  int     gate_pulses [MAX_GATES];

  // Macros
  int         macros;
  string      macro_name [MAX_MACROS];
  int         macro_stripe [MAX_MACROS];  // -1 for the shot buffer
  int         macro_index [MAX_MACROS];   // bank, or macro of the shot buffer
  bit         macro_enable [MAX_MACROS][HISTORY];
  bit         macro_write [MAX_MACROS][HISTORY];
  bit         macro_unknown [MAX_MACROS][HISTORY];
  bit         macro_pins_bad [MAX_MACROS][HISTORY];
  logic [8:0] macro_address [MAX_MACROS][HISTORY];
  int         macro_shift_edges [MAX_MACROS];

  // Partition ports, sampled in the middle of the cycle before each edge
  bit         part_cmd_valid [4][HISTORY];
  logic [7:0] part_cmd_row [4][HISTORY];
  logic [4:0] part_cmd_fy [4][HISTORY];
  logic [5:0] part_cmd_col [4][HISTORY];
  logic [4:0] part_cmd_fx [4][HISTORY];
  bit         part_sum_valid [4][HISTORY];
  bit         part_step_start [4][HISTORY];
  bit         part_step_clear [4][HISTORY];
  bit         part_step_done [4][HISTORY];
  bit         part_edge_lo_out [4][HISTORY];
  bit         part_edge_hi_out [4][HISTORY];
  int         partitions_seen;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("ACTIVITY FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic int slot(int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int find_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return start;
      end
    end
    return -1;
  endfunction

  function automatic bit has_text(string text, string part);
    return find_text(text, part) >= 0;
  endfunction

  // The number written right after a part of the name, such as the 3 of "g_relay[3]"
  function automatic int index_after(string text, string part);
    int position;
    int value;
    bit found;

    position = find_text(text, part);
    if (position < 0) begin
      return -1;
    end
    position += part.len();
    value = 0;
    found = 1'b0;
    while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
      value = value * 10 + (text[position] - "0");
      found = 1'b1;
      position++;
    end
    return found ? value : -1;
  endfunction

  // ENABLE GROUPS
  // Taken from the instance name, which the netlist keeps. A gate of no known group fails the run.
  function automatic void classify_gate(int index);
    string name;

    name = gate_name[index];
    gate_stripe[index] = -1;
    gate_index[index] = 0;
    gate_pair[index] = 0;
    gate_group[index] = GROUP_UNKNOWN;
    if (has_text(name, "u_stripe")) begin
      gate_stripe[index] = index_after(name, "u_stripe");
      gate_group[index] = has_text(name, "g_line[") ? GROUP_LINE : GROUP_PARTITION;
    end else if (has_text(name, "u_shot_buffer.g_skid[")) begin
      gate_group[index] = GROUP_SKID;
      gate_index[index] = index_after(name, "g_skid[");
    end else if (has_text(name, "u_shot_buffer.g_macro[") && has_text(name, "u_capture_gate")) begin
      gate_group[index] = GROUP_CAPTURE;
      gate_index[index] = index_after(name, "g_macro[");
    end else if (has_text(name, "u_shot_buffer.u_head_gate")) begin
      gate_group[index] = GROUP_HEAD;
    end else if (has_text(name, "u_dispatch.u_candidate_gate")) begin
      gate_group[index] = GROUP_CANDIDATE;
    end else if (has_text(name, "u_dispatch.u_heat_gate")) begin
      gate_group[index] = GROUP_HEAT;
    end else if (has_text(name, "u_dispatch.u_issue_gate")) begin
      gate_group[index] = GROUP_ISSUE;
    end else if (has_text(name, "u_link.g_stripe[") && has_text(name, "u_command_gate")) begin
      gate_group[index] = GROUP_COMMAND;
      gate_index[index] = index_after(name, "g_stripe[");
    end else if (has_text(name, "u_link.g_stripe[") && has_text(name, "u_partial_gate")) begin
      gate_group[index] = GROUP_LINK_PARTIAL;
      gate_index[index] = index_after(name, "g_stripe[");
    end else if (has_text(name, "u_link.g_relay[") && has_text(name, "u_upward_gate")) begin
      gate_group[index] = GROUP_UPWARD;
      gate_index[index] = index_after(name, "g_relay[");
      gate_pair[index] = index_after(name, "g_pair[");
    end else if (has_text(name, "u_link.g_relay[") && has_text(name, "u_downward_gate")) begin
      gate_group[index] = GROUP_DOWNWARD;
      gate_index[index] = index_after(name, "g_relay[");
      gate_pair[index] = index_after(name, "g_pair[");
    end else if (has_text(name, "u_link.u_diffusion_gate")) begin
      gate_group[index] = GROUP_DIFFUSION;
    end else if (has_text(name, "u_dose_scale.g_word[") && has_text(name, "u_dose_gate")) begin
      gate_group[index] = GROUP_WORD_DOSE;
      gate_index[index] = index_after(name, "g_word[");
    end else if (has_text(name, "u_dose_scale.g_word[")) begin
      gate_group[index] = GROUP_WORD;
      gate_index[index] = index_after(name, "g_word[");
    end else if (has_text(name, "u_dose_scale.g_stage[")) begin
      gate_group[index] = GROUP_STAGE;
      gate_index[index] = index_after(name, "g_stage[");
    end else if (has_text(name, "u_dose_scale.g_entry[")) begin
      gate_group[index] = GROUP_TABLE;
      gate_index[index] = index_after(name, "g_entry[");
    end else if (has_text(name, "u_dose_scale.g_partial[")) begin
      gate_group[index] = GROUP_PARTIAL;
      gate_index[index] = index_after(name, "g_partial[");
    end else if (has_text(name, "u_out_queue.g_entry[")) begin
      gate_group[index] = GROUP_OUT_ENTRY;
      gate_index[index] = index_after(name, "g_entry[");
    end
    if (gate_index[index] < 0 || gate_pair[index] < 0) begin
      gate_group[index] = GROUP_UNKNOWN;
    end
  endfunction

  function automatic int add_gate(string name);
    gate_name[gates] = name;
    gate_pulses[gates] = 0;
    classify_gate(gates);
    gates++;
    return gates - 1;
  endfunction

  function automatic int add_macro(string name);
    macro_name[macros] = name;
    macro_shift_edges[macros] = 0;
    if (has_text(name, "u_shot_buffer")) begin
      macro_stripe[macros] = -1;
      macro_index[macros] = index_after(name, "g_macro[");
    end else begin
      macro_stripe[macros] = index_after(name, "u_stripe");
      macro_index[macros] = index_after(name, "g_bank[");
    end
    macros++;
    return macros - 1;
  endfunction
endpackage

// WATCHES
// Bound into every clock gate cell, every macro and every partition, so that the same file
// serves the RTL and the top's netlist whatever the instances are called there.
module rhc_top_gate_watch (
  input logic CLK,
  input logic GCLK
);

  int index;

  initial begin
    index = rhc_top_activity_pkg::add_gate($sformatf("%m"));
  end

  // The gated clock is high just after an edge that it passed
  always @(posedge CLK) begin
    #(2ps);
    rhc_top_activity_pkg::gate_pulse[index][rhc_top_activity_pkg::slot(rhc_top_activity_pkg::cycle)] = (GCLK === 1'b1);
    rhc_top_activity_pkg::gate_unknown[index][rhc_top_activity_pkg::slot(rhc_top_activity_pkg::cycle)] = $isunknown(GCLK);
  end

endmodule

module rhc_top_macro_watch (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR
);

  import rhc_top_activity_pkg::*;

  int index;

  initial begin
    index = add_macro($sformatf("%m"));
  end

  // The pins in the middle of a cycle are the access at the next edge
  always @(negedge A_CLK) begin
    int at;

    at = slot(cycle + 1);
    macro_enable[index][at] = (A_MEN === 1'b1);
    macro_write[index][at] = (A_WEN === 1'b1);
    macro_unknown[index][at] = $isunknown(A_MEN) || (A_MEN === 1'b1 && $isunknown({A_WEN, A_ADDR}));
    macro_pins_bad[index][at] = (A_REN !== ~A_WEN);
    macro_address[index][at] = A_ADDR;
    if (test_mode_on) begin
      macro_shift_edges[index]++;
      if (A_MEN !== 1'b0) begin
        fail($sformatf("%s: A_MEN %b in test mode", macro_name[index], A_MEN));
      end
    end
  end

endmodule

module rhc_top_partition_watch (
  input logic       clk,
  input logic       cmd_valid,
  input logic [7:0] cmd_row,
  input logic [4:0] cmd_fy,
  input logic [5:0] cmd_col,
  input logic [4:0] cmd_fx,
  input logic       sum_valid,
  input logic       step_start,
  input logic       step_clear,
  input logic       step_done,
  input logic       edge_lo_out_valid,
  input logic       edge_hi_out_valid
);

  import rhc_top_activity_pkg::*;

  int stripe;

  initial begin
    stripe = index_after($sformatf("%m"), "u_stripe");
    partitions_seen++;
  end

  always @(negedge clk) begin
    int at;

    at = slot(cycle + 1);
    part_cmd_valid[stripe][at] = (cmd_valid === 1'b1);
    part_cmd_row[stripe][at] = cmd_row;
    part_cmd_fy[stripe][at] = cmd_fy;
    part_cmd_col[stripe][at] = cmd_col;
    part_cmd_fx[stripe][at] = cmd_fx;
    part_sum_valid[stripe][at] = (sum_valid === 1'b1);
    part_step_start[stripe][at] = (step_start === 1'b1);
    part_step_clear[stripe][at] = (step_clear === 1'b1);
    part_step_done[stripe][at] = (step_done === 1'b1);
    part_edge_lo_out[stripe][at] = (edge_lo_out_valid === 1'b1);
    part_edge_hi_out[stripe][at] = (edge_hi_out_valid === 1'b1);
  end

endmodule

bind sg13g2_slgcp_1 rhc_top_gate_watch u_top_gate_watch (.CLK(CLK), .GCLK(GCLK));

bind RM_IHPSG13_1P_256x64_c2_bm_bist rhc_top_macro_watch u_top_macro_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR ({1'b0, A_ADDR})
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rhc_top_macro_watch u_top_macro_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR)
);

bind rhc_stripe rhc_top_partition_watch u_top_partition_watch (
  .clk               (clk),
  .cmd_valid         (cmd_valid),
  .cmd_row           (cmd_row),
  .cmd_fy            (cmd_fy),
  .cmd_col           (cmd_col),
  .cmd_fx            (cmd_fx),
  .sum_valid         (sum_valid),
  .step_start        (step_start),
  .step_clear        (step_clear),
  .step_done         (step_done),
  .edge_lo_out_valid (edge_lo_out_valid),
  .edge_hi_out_valid (edge_hi_out_valid)
);

module rhc_top_activity_tb;

  import rhc_top_activity_pkg::*;

  localparam int FB_DIV = `RHC_PLL_FB_DIV;
  localparam int OUT_DIV = `RHC_PLL_OUT_DIV;

  // REGISTER MAP
  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [7:0] HEAT_GAIN_ADDRESS = 8'h02;
  localparam logic [7:0] DIFFUSION_ADDRESS = 8'h03;
  localparam logic [7:0] DOSE_TABLE_ADDRESS = 8'h20;
  localparam logic [15:0] CTRL_CLEAR = 16'h0002;

  // SPECIFICATION
  localparam int RESET_EDGES = 2;        // core edges of the reset synchronizer
  localparam int PARTIAL_DELAY = 6;      // partition command register to the partial at the link
  localparam int DEPOSIT_DELAY = 5;      // partition command register to the first deposit write
  localparam int ISSUE_TO_PARTITION = 2;
  localparam int ISSUE_TO_PORT = 15;
  localparam int RELAY_STAGES = 4;
  localparam int WORD_ENTRIES = 19;
  localparam int TABLE_ENTRIES = 32;
  localparam int FIRST_STAGE = 10;
  localparam int LAST_STAGE = 14;
  localparam int DIFFUSION_RESET = 8'h10;
  localparam int DIFFUSION_LIMIT = 64;
  localparam int BUFFER_SHOTS = 1024;
  localparam int ROWS = 128;
  localparam int LINE_GATES = 8;

  // BANK SETTING
  // Four banks take a word's row and word parity, two banks its row parity alone. A straddling
  // command reads its second word from both banks one cycle after the first at two banks.
  localparam int BANKS = rhc_pkg::BANKS;
  localparam int BANK_WORDS = ROWS / BANKS * 8;
  localparam int READ_CYCLES = (BANKS == 2) ? 2 : 1;

  // BENCH
  localparam int LAG = 4;                // cycles between an edge and the judgement of its rules
  localparam int SETTLE_CYCLES = 32;     // longest tail of a shot, step or clear
  localparam int IDLE_WINDOW = 200;
  localparam int IDLE_WINDOWS = 6;
  localparam int MIN_IDLE_CYCLES = IDLE_WINDOWS * (IDLE_WINDOW - SETTLE_CYCLES);
  localparam int DRAIN_LIMIT = 20000;    // core cycles
  localparam int REGISTER_TIMEOUT = 1000;  // ref cycles
  localparam int SHIFT_CYCLES = 64;

  // CLOCKS
  // +period_ns is the reference period of the design description; the core period follows from
  // the PLL ratio that the design is built with.
  real reference_period = 40.0;
  real core_period;
  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", reference_period));
    core_period = reference_period * OUT_DIV / FB_DIV;
    forever begin
      #(reference_period / 2.0) ref_clk = ~ref_clk;
    end
  end

  // TOP
  logic        core_rst_n = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        shot_in_valid = 1'b0;
  logic        shot_in_ready;
  logic [63:0] shot_in_data = '0;
  logic        shot_out_valid;
  logic        shot_out_ready = 1'b0;
  logic [63:0] shot_out_data;
  logic        core_clk_out;
  logic        core_clk_out_in;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_out;

  rhc_top dut (
    .ref_clk           (ref_clk),
    .core_rst_n        (core_rst_n),
    .ref_rst_n         (ref_rst_n),
    .shot_in_valid     (shot_in_valid),
    .shot_in_ready     (shot_in_ready),
    .shot_in_data      (shot_in_data),
    .shot_out_valid    (shot_out_valid),
    .shot_out_ready    (shot_out_ready),
    .shot_out_data     (shot_out_data),
    .core_clk_out      (core_clk_out),
    .core_clk_out_in (core_clk_out_in),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (11'd0),
    .scan_out          (scan_out)
  );

  // PORT SAMPLES
  bit in_offered [HISTORY];
  bit in_transfer [HISTORY];
  bit out_valid [HISTORY];
  bit out_transfer [HISTORY];
  bit reset_low [HISTORY];
  bit reset_moved [HISTORY];
  bit reset_changed = 1'b0;

  // A core reset pulse may begin and end between two edges
  always @(core_rst_n) begin
    reset_changed = 1'b1;
  end

  always @(negedge core_clk_out) begin
    int at;

    at = slot(cycle + 1);
    in_offered[at] = (shot_in_valid === 1'b1);
    in_transfer[at] = (shot_in_valid === 1'b1) && (shot_in_ready === 1'b1);
    out_valid[at] = (shot_out_valid === 1'b1);
    out_transfer[at] = (shot_out_valid === 1'b1) && (shot_out_ready === 1'b1);
    reset_low[at] = (core_rst_n !== 1'b1);
    reset_moved[at] = reset_changed;
    reset_changed = 1'b0;
  end

  // STATE SEEN AT EACH EDGE
  bit  judged [HISTORY];          // out of reset, in function
  bit  idle [HISTORY];
  int  since_release = 0;
  int  quiet = 0;
  int  idle_cycles = 0;
  int  in_flight = 0;
  int  accepted = 0;
  int  delivered = 0;
  bit  running [4];
  int  steps = 0;
  int  judged_cycles = 0;
  int  clears = 0;
  bit  register_writing = 1'b0;
  real last_edge = 0.0;
  real shortest_period = 1.0e9;

  always @(posedge core_clk_out) begin
    cycle++;
    if (!test_mode_on && last_edge > 0.0 && $realtime - last_edge < shortest_period) begin
      shortest_period = $realtime - last_edge;
    end
    last_edge = $realtime;
    #(3ps);
    observe(cycle);
    if (cycle >= LAG) begin
      judge(cycle - LAG);
    end
  end

  function automatic void observe(int at);
    bit busy;

    if (reset_low[slot(at)]) begin
      since_release = 0;
    end else if (reset_moved[slot(at)]) begin
      since_release = 1;
    end else begin
      since_release++;
    end
    judged[slot(at)] = (since_release > RESET_EDGES) && !test_mode_on;
    if (!judged[slot(at)]) begin
      in_flight = 0;
      for (int s = 0; s < 4; s++) begin
        running[s] = 1'b0;
      end
    end else begin
      in_flight += int'(in_transfer[slot(at)]) - int'(out_transfer[slot(at)]);
      accepted += int'(in_transfer[slot(at)]);
      delivered += int'(out_transfer[slot(at)]);
      for (int s = 0; s < 4; s++) begin
        if (part_step_start[s][slot(at)] || part_step_clear[s][slot(at)]) begin
          running[s] = 1'b1;
        end
        if (part_step_done[s][slot(at)]) begin
          running[s] = 1'b0;
        end
      end
      if (part_step_start[0][slot(at)]) begin
        steps++;
      end
      if (part_step_clear[0][slot(at)]) begin
        clears++;
      end
    end
    busy = !judged[slot(at)] || in_flight != 0 || in_offered[slot(at)] || out_valid[slot(at)] ||
           running[0] || running[1] || running[2] || running[3] || register_writing;
    quiet = busy ? 0 : quiet + 1;
    idle[slot(at)] = (quiet > SETTLE_CYCLES);
    if (idle[slot(at)]) begin
      idle_cycles++;
    end
    if (judged[slot(at)]) begin
      judged_cycles++;
    end
  endfunction

  // RULE STATE
  // Rebuilt after every reset. The shot buffer's entries are counted from the reset on.
  int judged_since;
  bit was_judged = 1'b0;
  int buffer_macro [4];
  int bank_macro [4][BANKS];
  int group_gates [GROUP_UNKNOWN + 1];

  int transfer_cycle [$];
  int skid_cycle [$];
  int write_cycle [$];
  int read_cycle [$];
  int head_cycle [$];
  int candidate_cycle [$];
  int next_skid [4];
  int issued;
  int last_word;
  int last_writeback;
  int last_out_entry;
  bit port_full;
  int waiting;
  int diffusion_owed;
  int diffusion_held;
  int heat_owed;
  int heat_refreshes;
  int table_owed [TABLE_ENTRIES];

  // Partition banks
  int deposit_address [4][4][$];
  int deposit_ready [4][4][$];
  bit window_open [4];
  bit window_clear [4];
  int window_reads [4][4];
  int window_writes [4][4];

  function automatic void reset_rules();
    transfer_cycle.delete();
    skid_cycle.delete();
    write_cycle.delete();
    read_cycle.delete();
    head_cycle.delete();
    candidate_cycle.delete();
    for (int k = 0; k < 4; k++) begin
      next_skid[k] = k;
    end
    issued = 0;
    heat_owed = 0;
    last_word = -1;
    last_writeback = -1;
    last_out_entry = -1;
    port_full = 1'b0;
    waiting = 0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_owed[e] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      window_open[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        deposit_address[s][b].delete();
        deposit_ready[s][b].delete();
      end
    end
  endfunction

  function automatic bit seen(int at);
    return at >= judged_since;
  endfunction

  // A shot issues at edge c when its partitions take its command at c + 2
  function automatic bit issue_at(int at);
    if (!seen(at)) begin
      return 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      if (part_cmd_valid[s][slot(at + ISSUE_TO_PARTITION)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit buffer_read(int k, int at);
    int m;

    m = buffer_macro[k];
    return seen(at) && macro_enable[m][slot(at)] && !macro_write[m][slot(at)];
  endfunction

  function automatic void expect_pulse(int index, bit pulse, bit due, string rule);
    if (pulse && !due) begin
      fail($sformatf("%s pulsed without %s", gate_name[index], rule));
    end else if (!pulse && due) begin
      fail($sformatf("%s did not pulse with %s", gate_name[index], rule));
    end
  endfunction

  // Bank and address of a cell of the stripe
  function automatic int bank_of(int row, int word);
    return (BANKS == 2) ? (row & 1) : ((row + 2 * (word & 1)) & 3);
  endfunction

  function automatic int address_of(int row, int word);
    return (row / BANKS) * 8 + word;
  endfunction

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

  // Cells of a command with a weight above zero, by bank and read cycle, and its deposit cell. At
  // two banks the word of the first column in the stripe is read in the first cycle, and a
  // straddling command's second word in the next.
  function automatic void command_words(int s, int at, int read_cycle, output bit read_due [4],
                                        output int read_address [4], output bit deposit_due,
                                        output int deposit_bank, output int deposit_word);
    int r0;
    int c0;
    int fy;
    int fx;
    int first_word;

    r0 = int'($signed(part_cmd_row[s][slot(at)]));
    c0 = int'($signed(part_cmd_col[s][slot(at)]));
    fy = int'(part_cmd_fy[s][slot(at)]);
    fx = int'(part_cmd_fx[s][slot(at)]);
    first_word = (c0 < 0) ? 0 : (c0 >> 2);
    for (int b = 0; b < 4; b++) begin
      read_due[b] = 1'b0;
      read_address[b] = 0;
    end
    for (int dy = 0; dy < 2; dy++) begin
      for (int dx = 0; dx < 2; dx++) begin
        int row;
        int column;
        int word;
        int bank;

        row = r0 + dy;
        column = c0 + dx;
        if ((dy == 1 && fy == 0) || (dx == 1 && fx == 0) || row < 0 || row >= ROWS || column < 0 || column > 31) begin
          continue;
        end
        word = column >> 2;
        if (int'(word != first_word && BANKS == 2) != read_cycle) begin
          continue;
        end
        bank = bank_of(row, word);
        if (read_due[bank] && read_address[bank] != address_of(row, word)) begin
          fail($sformatf("u_stripe%0d: a command needs two words of bank %0d in one cycle", s, bank));
        end
        read_due[bank] = 1'b1;
        read_address[bank] = address_of(row, word);
      end
    end
    begin
      int row;
      int column;
      int word;

      row = r0 + int'(fy >= 16);
      column = c0 + int'(fx >= 16);
      word = column >> 2;
      deposit_due = (column >= 0 && column <= 31 && row >= 0 && row < ROWS);
      deposit_bank = bank_of(row, word);
      deposit_word = address_of(row, word);
    end
  endfunction

  // JUDGEMENT OF ONE EDGE
  function automatic void judge(int at);
    bit issue;
    bit arrival;
    bit port_free;
    bit out_entry_due;
    int word_pulses;
    int word_entry;
    bit writeback_due;
    int dose_pulses;
    int dose_entries [$];
    int dose_expected [$];
    int out_pulses;
    int out_entry;
    bit skid_pulse [4];
    bit head_pulse;
    bit candidate_pulse;
    bit heat_pulse;

    if (!judged[slot(at)]) begin
      was_judged = 1'b0;
      return;
    end

    // The rules of an edge look two cycles ahead, so the edges just before a reset go unjudged
    if (!judged[slot(at + ISSUE_TO_PARTITION)]) begin
      return;
    end
    if (!was_judged) begin
      was_judged = 1'b1;
      judged_since = at;
      reset_rules();
      // The copies of DIFFUSION hold 0 after a reset, and the register its reset value
      diffusion_owed = 1;
      diffusion_held = DIFFUSION_RESET;
    end
    issue = issue_at(at);

    // GATES
    word_pulses = 0;
    word_entry = -1;
    dose_pulses = 0;
    out_pulses = 0;
    out_entry = -1;
    head_pulse = 1'b0;
    candidate_pulse = 1'b0;
    heat_pulse = 1'b0;
    for (int k = 0; k < 4; k++) begin
      skid_pulse[k] = 1'b0;
    end
    for (int g = 0; g < gates; g++) begin
      bit pulse;
      int index;
      int s;

      pulse = gate_pulse[g][slot(at)];
      index = gate_index[g];
      if (gate_unknown[g][slot(at)]) begin
        fail($sformatf("%s: gated clock unknown", gate_name[g]));
      end
      if (pulse) begin
        gate_pulses[g]++;
        if (idle[slot(at)]) begin
          fail($sformatf("%s pulsed while the design was idle", gate_name[g]));
        end
      end
      case (gate_group[g])
        GROUP_SKID: begin
          skid_pulse[index] = pulse;
        end
        GROUP_CAPTURE: begin
          expect_pulse(g, pulse, buffer_read(index, at - 1), "a read of its macro in the cycle before");
        end
        GROUP_HEAD: begin
          head_pulse = pulse;
        end
        GROUP_CANDIDATE: begin
          candidate_pulse = pulse;
        end
        GROUP_HEAT: begin
          heat_pulse = pulse;
        end
        GROUP_ISSUE: begin
          expect_pulse(g, pulse, issue, "an issue");
        end
        GROUP_COMMAND: begin
          expect_pulse(g, pulse, part_cmd_valid[index][slot(at + 1)], $sformatf("a command for stripe %0d", index));
        end
        GROUP_LINK_PARTIAL: begin
          expect_pulse(g, pulse, part_sum_valid[index][slot(at)], $sformatf("a partial of stripe %0d", index));
        end
        GROUP_PARTIAL: begin
          expect_pulse(g, pulse, seen(at - 1) && part_sum_valid[index][slot(at - 1)],
                       $sformatf("a partial of stripe %0d at the link", index));
        end
        GROUP_UPWARD: begin
          s = gate_pair[g];
          expect_pulse(g, pulse, seen(at - index) && part_edge_hi_out[s][slot(at - index)],
                       $sformatf("an upper edge cell of stripe %0d %0d cycles before", s, index));
        end
        GROUP_DOWNWARD: begin
          s = gate_pair[g] + 1;
          expect_pulse(g, pulse, seen(at - index) && part_edge_lo_out[s][slot(at - index)],
                       $sformatf("a lower edge cell of stripe %0d %0d cycles before", s, index));
        end
        GROUP_STAGE: begin
          expect_pulse(g, pulse, issue_at(at - index), $sformatf("a shot issued %0d cycles before", index));
        end
        GROUP_WORD: begin
          if (pulse) begin
            word_pulses++;
            word_entry = index;
          end
        end
        GROUP_WORD_DOSE: begin
          if (pulse) begin
            dose_pulses++;
            dose_entries.push_back(index);
          end
        end
        GROUP_OUT_ENTRY: begin
          if (pulse) begin
            out_pulses++;
            out_entry = index;
          end
        end
        GROUP_DIFFUSION: begin
          if (pulse) begin
            if (diffusion_owed == 0) begin
              fail($sformatf("%s pulsed with no change of DIFFUSION", gate_name[g]));
            end else begin
              diffusion_owed--;
            end
          end
        end
        GROUP_TABLE: begin
          if (pulse) begin
            if (table_owed[index] == 0) begin
              fail($sformatf("%s pulsed with no write of DOSE_TABLE[%0d]", gate_name[g], index));
            end else begin
              table_owed[index]--;
            end
          end
        end
        GROUP_LINE: begin
          if (pulse && !(window_open[gate_stripe[g]] && !window_clear[gate_stripe[g]])) begin
            fail($sformatf("%s pulsed outside a step", gate_name[g]));
          end
        end
        default: begin
        end
      endcase
    end

    // SHOT BUFFER
    // Entry n waits in skid slot (n & 3), is written into macro (n & 3) at address
    // ((n >> 2) & 255) and read from there once. Each later stage loads it once, after the one
    // before.
    if (in_transfer[slot(at)]) begin
      transfer_cycle.push_back(at);
    end
    for (int k = 0; k < 4; k++) begin
      if (skid_pulse[k]) begin
        if (next_skid[k] < transfer_cycle.size() && transfer_cycle[next_skid[k]] < at) begin
          while (skid_cycle.size() <= next_skid[k]) begin
            skid_cycle.push_back(-1);
          end
          skid_cycle[next_skid[k]] = at;
          next_skid[k] += 4;
        end else begin
          fail($sformatf("skid slot %0d loaded with no shot taken for it", k));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      int m;
      int entry;

      m = buffer_macro[k];
      if (macro_unknown[m][slot(at)]) begin
        fail($sformatf("%s: unknown enable, write or address", macro_name[m]));
      end
      if (!macro_enable[m][slot(at)]) begin
        continue;
      end
      if (macro_write[m][slot(at)]) begin
        entry = write_cycle.size();
        if (k != (entry & 3) || macro_address[m][slot(at)] != 8'((entry >> 2) & 255) || entry >= skid_cycle.size() ||
            skid_cycle[entry] < 0 || skid_cycle[entry] >= at) begin
          fail($sformatf("%s wrote address %0d, the next write is entry %0d, to macro %0d at address %0d after its skid load",
                         macro_name[m], macro_address[m][slot(at)], entry, entry & 3, (entry >> 2) & 255));
        end
        write_cycle.push_back(at);
      end else begin
        entry = read_cycle.size();
        if (k != (entry & 3) || macro_address[m][slot(at)] != 8'((entry >> 2) & 255) || entry >= write_cycle.size() ||
            write_cycle[entry] >= at) begin
          fail($sformatf("%s read address %0d, the next read is entry %0d, from macro %0d at address %0d after its write",
                         macro_name[m], macro_address[m][slot(at)], entry, entry & 3, (entry >> 2) & 255));
        end
        read_cycle.push_back(at);
      end
    end
    if (head_pulse) begin
      if (head_cycle.size() < read_cycle.size() && read_cycle[head_cycle.size()] <= at - 2) begin
        head_cycle.push_back(at);
      end else begin
        fail("head register loaded with no entry read and captured for it");
      end
    end
    if (candidate_pulse) begin
      if (candidate_cycle.size() < head_cycle.size() && head_cycle[candidate_cycle.size()] < at) begin
        candidate_cycle.push_back(at);
      end else begin
        fail("candidate registers loaded with no shot in the head for them");
      end
    end
    // The heat product loads with the candidate, and once more after a HEAT_GAIN write while a
    // candidate waits
    if (candidate_pulse && !heat_pulse) begin
      fail("heat product registers not loaded with the candidate");
    end else if (heat_pulse && !candidate_pulse) begin
      if (heat_owed == 0 || candidate_cycle.size() <= issued) begin
        fail("heat product registers loaded with no candidate taken and no HEAT_GAIN write for a waiting one");
      end else begin
        heat_owed--;
        heat_refreshes++;
      end
    end
    if (issue) begin
      if (!(issued < candidate_cycle.size() && candidate_cycle[issued] < at)) begin
        fail("a shot issued that the candidate registers never took");
      end
      issued++;
    end

    // WORD STORE
    // One entry of the ring per issue, in ring order
    if (word_pulses != int'(issue)) begin
      fail($sformatf("%0d word store entries loaded in a cycle with %0d issues", word_pulses, int'(issue)));
    end else if (issue) begin
      if (last_word >= 0 && word_entry != (last_word + 1) % group_gates[GROUP_WORD]) begin
        fail($sformatf("word store entry %0d loaded after entry %0d", word_entry, last_word));
      end
      last_word = word_entry;
    end

    // An entry's dose field loads at the shot's issue and again when the new dose is written
    // back, in the cycle in which the shot reaches the output queue. Write-backs follow the ring.
    writeback_due = issue_at(at - ISSUE_TO_PORT);
    if (issue) begin
      dose_expected.push_back(word_entry);
    end
    if (writeback_due) begin
      if (last_writeback >= 0) begin
        last_writeback = (last_writeback + 1) % group_gates[GROUP_WORD_DOSE];
      end else begin
        foreach (dose_entries[k]) begin
          if (!(issue && dose_entries[k] == word_entry)) begin
            last_writeback = dose_entries[k];
          end
        end
      end
      dose_expected.push_back(last_writeback);
    end
    dose_entries.sort();
    dose_expected.sort();
    if (dose_entries != dose_expected) begin
      fail($sformatf("dose fields of %0d word store entries loaded, expected %0d (issue %b, write-back %b)",
                     dose_pulses, dose_expected.size(), issue, writeback_due));
    end

    // OUTPUT QUEUE
    // A shot reaches the queue 15 cycles after its issue and goes straight into the port register
    // when that is free and no older shot waits. Only a shot that has to wait loads an entry.
    arrival = issue_at(at - ISSUE_TO_PORT);
    port_free = !port_full || out_transfer[slot(at)];
    out_entry_due = 1'b0;
    if (port_free) begin
      if (waiting > 0) begin
        waiting--;
        port_full = 1'b1;
        if (arrival) begin
          waiting++;
          out_entry_due = 1'b1;
        end
      end else begin
        port_full = arrival;
      end
    end else if (arrival) begin
      waiting++;
      out_entry_due = 1'b1;
    end
    if (out_valid[slot(at + 1)] != port_full) begin
      fail($sformatf("shot_out_valid %b, expected %b for a shot that leaves 15 cycles after its issue",
                     out_valid[slot(at + 1)], port_full));
      port_full = out_valid[slot(at + 1)];
    end
    if (out_pulses != int'(out_entry_due)) begin
      fail($sformatf("%0d output queue entries loaded, expected %0d (%0d shots waiting for the port register)",
                     out_pulses, int'(out_entry_due), waiting));
    end else if (out_entry_due) begin
      if (last_out_entry >= 0 && out_entry != (last_out_entry + 1) % group_gates[GROUP_OUT_ENTRY]) begin
        fail($sformatf("output queue entry %0d loaded after entry %0d", out_entry, last_out_entry));
      end
      last_out_entry = out_entry;
    end

    // PARTITIONS
    for (int s = 0; s < 4; s++) begin
      bit read_due [4];
      int read_address [4];
      bit deposit_due;
      int deposit_bank;
      int deposit_word;

      if (seen(at - PARTIAL_DELAY) && part_sum_valid[s][slot(at)] != part_cmd_valid[s][slot(at - PARTIAL_DELAY)]) begin
        fail($sformatf("u_stripe%0d: sum_valid %b, 5 cycles after cmd_valid %b", s, part_sum_valid[s][slot(at)],
                       part_cmd_valid[s][slot(at - PARTIAL_DELAY)]));
      end

      // Bank accesses of a step or clear are counted, those of commands matched one by one. Commands
      // come two or more cycles apart, so the reads of one edge belong to one command at most.
      for (int b = 0; b < 4; b++) begin
        read_due[b] = 1'b0;
      end
      for (int read_cycle = 0; read_cycle < READ_CYCLES; read_cycle++) begin
        if (seen(at - 1 - read_cycle) && part_cmd_valid[s][slot(at - 1 - read_cycle)]) begin
          command_words(s, at - 1 - read_cycle, read_cycle, read_due, read_address, deposit_due, deposit_bank,
                        deposit_word);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        int m;

        m = bank_macro[s][b];
        if (macro_unknown[m][slot(at)]) begin
          fail($sformatf("%s: unknown enable, write or address", macro_name[m]));
        end
        if (window_open[s]) begin
          if (macro_enable[m][slot(at)]) begin
            if (macro_write[m][slot(at)]) begin
              window_writes[s][b]++;
            end else begin
              window_reads[s][b]++;
            end
          end
          continue;
        end
        if (read_due[b] && !(macro_enable[m][slot(at)] && !macro_write[m][slot(at)] &&
                             macro_address[m][slot(at)] == 9'(read_address[b]))) begin
          fail($sformatf("%s: no read of address %0d for the command of the cycle before", macro_name[m], read_address[b]));
        end
        if (!macro_enable[m][slot(at)]) begin
          continue;
        end
        if (!macro_write[m][slot(at)]) begin
          if (!read_due[b]) begin
            fail($sformatf("%s read address %0d, which no command uses", macro_name[m], macro_address[m][slot(at)]));
          end
        end else if (deposit_address[s][b].size() == 0 || deposit_ready[s][b][0] > at ||
                     macro_address[m][slot(at)] != 9'(deposit_address[s][b][0])) begin
          fail($sformatf("%s wrote address %0d with no deposit due there", macro_name[m], macro_address[m][slot(at)]));
        end else begin
          void'(deposit_address[s][b].pop_front());
          void'(deposit_ready[s][b].pop_front());
        end
      end
      if (!window_open[s] && part_cmd_valid[s][slot(at)]) begin
        command_words(s, at, 0, read_due, read_address, deposit_due, deposit_bank, deposit_word);
        if (deposit_due) begin
          deposit_address[s][deposit_bank].push_back(deposit_word);
          deposit_ready[s][deposit_bank].push_back(at + DEPOSIT_DELAY);
        end
      end

      // A step writes every word of every bank once, reads it once as the south row and again as
      // the centre row, and loads each north line buffer word once a row. A clear writes every
      // word once and loads no line buffer.
      if (window_open[s] && part_step_done[s][slot(at)]) begin
        for (int b = 0; b < BANKS; b++) begin
          int reads_due;

          reads_due = window_clear[s] ? 0 : step_reads(b);
          if (window_reads[s][b] != reads_due || window_writes[s][b] != BANK_WORDS) begin
            fail($sformatf("%s: %s read %0d and wrote %0d words, expected %0d and %0d", macro_name[bank_macro[s][b]],
                           window_clear[s] ? "clear" : "step", window_reads[s][b], window_writes[s][b], reads_due,
                           BANK_WORDS));
          end
        end
        for (int g = 0; g < gates; g++) begin
          if (gate_group[g] == GROUP_LINE && gate_stripe[g] == s) begin
            int loads_due;

            loads_due = window_clear[s] ? 0 : ROWS;
            if (gate_pulses[g] != loads_due) begin
              fail($sformatf("%s: %s pulsed %0d times, expected %0d", gate_name[g], window_clear[s] ? "clear" : "step",
                             gate_pulses[g], loads_due));
            end
          end
        end
        window_open[s] = 1'b0;
      end
      if (part_step_start[s][slot(at)] || part_step_clear[s][slot(at)]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (deposit_address[s][b].size() != 0) begin
            fail($sformatf("u_stripe%0d: %s started with a deposit into bank %0d not written", s,
                           part_step_clear[s][slot(at)] ? "clear" : "step", b));
            deposit_address[s][b].delete();
            deposit_ready[s][b].delete();
          end
          window_reads[s][b] = 0;
          window_writes[s][b] = 0;
        end
        for (int g = 0; g < gates; g++) begin
          if (gate_group[g] == GROUP_LINE && gate_stripe[g] == s) begin
            gate_pulses[g] = 0;
          end
        end
        window_open[s] = 1'b1;
        window_clear[s] = part_step_clear[s][slot(at)];
      end
    end

    // EVERY MACRO
    for (int m = 0; m < macros; m++) begin
      if (macro_pins_bad[m][slot(at)]) begin
        fail($sformatf("%s: A_REN is not the inverse of A_WEN", macro_name[m]));
      end
      if (idle[slot(at)] && macro_enable[m][slot(at)]) begin
        fail($sformatf("%s enabled while the design was idle", macro_name[m]));
      end
    end
  endfunction

  // STRUCTURE
  // The enable groups of the specification's table of clock gates, with the sizes it gives
  task automatic check_structure();
    int expected [GROUP_UNKNOWN + 1];

    for (int k = 0; k < 4; k++) begin
      buffer_macro[k] = -1;
      for (int b = 0; b < BANKS; b++) begin
        bank_macro[k][b] = -1;
      end
    end
    for (int m = 0; m < macros; m++) begin
      if (macro_stripe[m] < 0 && macro_index[m] >= 0 && macro_index[m] < 4) begin
        buffer_macro[macro_index[m]] = m;
      end else if (macro_stripe[m] >= 0 && macro_stripe[m] < 4 && macro_index[m] >= 0 && macro_index[m] < BANKS) begin
        bank_macro[macro_stripe[m]][macro_index[m]] = m;
      end else begin
        fail($sformatf("macro %s is neither a shot buffer macro nor a bank", macro_name[m]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (buffer_macro[k] < 0) begin
        fail($sformatf("shot buffer macro %0d not found", k));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_macro[k][b] < 0) begin
          fail($sformatf("bank %0d of u_stripe%0d not found", b, k));
        end
      end
    end
    if (macros != 4 + 4 * BANKS || partitions_seen != 4) begin
      fail($sformatf("%0d macros and %0d partitions found, expected %0d and 4", macros, partitions_seen, 4 + 4 * BANKS));
    end

    for (int group = 0; group <= GROUP_UNKNOWN; group++) begin
      group_gates[group] = 0;
      expected[group] = -1;
    end
    for (int g = 0; g < gates; g++) begin
      group_gates[gate_group[g]]++;
      if (gate_group[g] == GROUP_UNKNOWN) begin
        fail($sformatf("%s is in no enable group that the bench knows", gate_name[g]));
      end
    end
    expected[GROUP_LINE] = 4 * LINE_GATES;
    expected[GROUP_SKID] = 4;
    expected[GROUP_CAPTURE] = 4;
    expected[GROUP_HEAD] = 1;
    expected[GROUP_CANDIDATE] = 1;
    expected[GROUP_HEAT] = 1;
    expected[GROUP_ISSUE] = 1;
    expected[GROUP_COMMAND] = 4;
    expected[GROUP_LINK_PARTIAL] = 4;
    expected[GROUP_UPWARD] = 3 * RELAY_STAGES;
    expected[GROUP_DOWNWARD] = 3 * RELAY_STAGES;
    expected[GROUP_DIFFUSION] = 1;
    expected[GROUP_WORD] = WORD_ENTRIES;
    expected[GROUP_WORD_DOSE] = WORD_ENTRIES;
    expected[GROUP_STAGE] = LAST_STAGE - FIRST_STAGE + 1;
    expected[GROUP_TABLE] = TABLE_ENTRIES;
    expected[GROUP_PARTIAL] = 4;
    for (int group = 0; group < GROUP_UNKNOWN; group++) begin
      if (expected[group] >= 0 && group_gates[group] != expected[group]) begin
        fail($sformatf("%0d gates of group %s found, expected %0d", group_gates[group], group_t'(group).name(),
                       expected[group]));
      end
    end
    if (group_gates[GROUP_OUT_ENTRY] == 0 || group_gates[GROUP_PARTITION] == 0) begin
      fail("no output queue entry gate or no partition gate found");
    end
  endtask

  // STIMULUS
  // Core-clock inputs change a quarter period after the edge, and the register port is driven on
  // the falling edge of ref_clk.
  task automatic core_cycles(int count);
    if (count > 0) begin
      repeat (count) @(posedge core_clk_out);
      #(core_period / 4.0);
    end
  endtask

  int unsigned random_state = 32'h1f2e3d4c;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    random_state ^= (random_state << 13);
    random_state ^= (random_state >> 17);
    random_state ^= (random_state << 5);
    return low + (random_state % (high - low + 1));
  endfunction

  // Shot n of a group lies in stripe (n & 3), anywhere within it
  function automatic logic [63:0] shot_word(int n, bit last);
    logic [11:0] y;
    logic [11:0] x;
    logic [15:0] dose;
    logic [22:0] attributes;

    y = 12'(draw(0, 4095));
    x = 12'((n & 3) * 1024 + draw(0, 1023));
    dose = 16'(draw(16'h0100, 16'h7fff));
    attributes = 23'(draw(0, 32'h7fffff));
    return {last, y, x, dose, attributes};
  endfunction

  task automatic send_shots(int count, int gap_most);
    for (int n = 0; n < count; n++) begin
      shot_in_valid = 1'b1;
      shot_in_data = shot_word(n, n == count - 1);
      do begin
        @(negedge core_clk_out);
      end while (shot_in_ready !== 1'b1);
      core_cycles(1);
      shot_in_valid = 1'b0;
      if (gap_most > 0) begin
        core_cycles(draw(0, gap_most));
      end
    end
  endtask

  // Output ready: percent of cycles, 0 holds it low
  int ready_percent = 100;

  initial begin
    forever begin
      @(posedge core_clk_out);
      #(core_period / 4.0);
      shot_out_ready = (draw(1, 100) <= ready_percent);
    end
  end

  task automatic wait_idle(string label);
    int waited;

    waited = 0;
    while (!idle[slot(cycle)] && waited < DRAIN_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (!idle[slot(cycle)]) begin
      fail($sformatf("%s: the design did not go idle within %0d cycles", label, DRAIN_LIMIT));
    end
  endtask

  task automatic idle_window(string label);
    wait_idle(label);
    core_cycles(IDLE_WINDOW - SETTLE_CYCLES);
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data);
    int waited;

    @(negedge ref_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge ref_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for 0x%02h within %0d ref cycles", address, REGISTER_TIMEOUT));
    end
    @(negedge ref_clk);
    reg_req = 1'b0;
    @(negedge ref_clk);
  endtask

  // A write of DIFFUSION owes one load of the copies when the value held changes, and a write of
  // DOSE_TABLE[e] one load of entry e. Both must have loaded by the acknowledge.
  task automatic write_register(logic [7:0] address, logic [15:0] data);
    int entry;
    int held;

    register_writing = 1'b1;
    entry = int'(address) - int'(DOSE_TABLE_ADDRESS);
    if (address == DIFFUSION_ADDRESS) begin
      held = (int'(data[7:0]) > DIFFUSION_LIMIT) ? DIFFUSION_LIMIT : int'(data[7:0]);
      if (held != diffusion_held) begin
        diffusion_owed++;
      end
      diffusion_held = held;
    end
    if (entry >= 0 && entry < TABLE_ENTRIES) begin
      table_owed[entry]++;
    end
    if (address == HEAT_GAIN_ADDRESS) begin
      heat_owed = 1;
    end
    register_access(1'b1, address, data);
    core_cycles(LAG + 4);
    if (address == DIFFUSION_ADDRESS && diffusion_owed != 0) begin
      fail($sformatf("DIFFUSION write of 0x%04h: the copies did not load", data));
      diffusion_owed = 0;
    end
    if (entry >= 0 && entry < TABLE_ENTRIES && table_owed[entry] != 0) begin
      fail($sformatf("DOSE_TABLE[%0d] write: the entry did not load", entry));
      table_owed[entry] = 0;
    end
    heat_owed = 0;
    register_writing = 1'b0;
  endtask

  task automatic release_core_reset();
    core_cycles(1);
    core_rst_n = 1'b1;
    wait_ready("reset");
    core_cycles(LAG + 4);
    if (diffusion_owed != 0) begin
      fail("the copies of DIFFUSION did not load after the reset");
    end
  endtask

  task automatic core_reset();
    core_cycles(1);
    core_rst_n = 1'b0;
    core_cycles(12);
    release_core_reset();
  endtask

  task automatic wait_ready(string label);
    int waited;

    waited = 0;
    while (shot_in_ready !== 1'b1 && waited < DRAIN_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (shot_in_ready !== 1'b1) begin
      fail($sformatf("%s: shot_in_ready low for %0d cycles", label, DRAIN_LIMIT));
    end
  endtask

  // RUN
  initial begin
    repeat (4) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    @(posedge core_clk_out);
    core_cycles(8);
    check_structure();
    release_core_reset();
    idle_window("after reset");

    // Registers: every table entry, and DIFFUSION writes that change the value held or not
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      write_register(DOSE_TABLE_ADDRESS + 8'(e), 16'h8000 + 16'(e * 16'h0180));
    end
    write_register(HEAT_GAIN_ADDRESS, 16'h0180);
    write_register(DIFFUSION_ADDRESS, 16'h0010);
    write_register(DIFFUSION_ADDRESS, 16'h0020);
    write_register(DIFFUSION_ADDRESS, 16'h0120);
    write_register(DIFFUSION_ADDRESS, 16'h00c8);
    write_register(DIFFUSION_ADDRESS, 16'h0041);
    write_register(DIFFUSION_ADDRESS, 16'h0018);
    idle_window("after the register writes");

    // Output held low until the buffer is full, so that the macros' addresses wrap, then stalls
    ready_percent = 0;
    fork
      send_shots(BUFFER_SHOTS + 200, 0);
      begin
        core_cycles(BUFFER_SHOTS + 200);
        ready_percent = 75;
      end
    join
    idle_window("after the full buffer");

    write_register(CTRL_ADDRESS, CTRL_CLEAR);
    idle_window("after the clear");

    // Input gaps, short stalls, a clear in traffic and a DIFFUSION write during the step
    ready_percent = 90;
    fork
      send_shots(400, 3);
      begin
        core_cycles(300);
        write_register(CTRL_ADDRESS, CTRL_CLEAR);
        core_cycles(900);
        write_register(DIFFUSION_ADDRESS, 16'h0030);
      end
    join
    idle_window("after the shots with gaps");

    // A HEAT_GAIN write while shots wait for a step
    fork
      begin
        send_shots(1, 0);
        send_shots(20, 0);
      end
      begin
        core_cycles(200);
        write_register(HEAT_GAIN_ADDRESS, 16'h0140);
      end
    join
    idle_window("after the gain write during a step");

    // A core reset while idle, and one in traffic
    ready_percent = 100;
    core_reset();
    idle_window("after the idle reset");
    fork
      send_shots(200, 1);
      begin
        core_cycles(150);
        core_rst_n = 1'b0;
        core_cycles(12);
        release_core_reset();
      end
    join
    idle_window("after the reset in traffic");

    // Core reset pulses shorter than a cycle at eight places of a row sweep in a step
    for (int offset = 0; offset < 8; offset++) begin
      int steps_before;

      steps_before = steps;
      send_shots(1, 0);
      while (steps == steps_before) begin
        core_cycles(1);
      end
      core_cycles(300 + offset);
      #(core_period * 0.11 - core_period / 4.0 + core_period);
      core_rst_n = 1'b0;
      #(core_period * 0.275);
      core_rst_n = 1'b1;
      wait_ready("short reset");
      core_cycles(LAG + 4);
      if (diffusion_owed != 0) begin
        fail("the copies of DIFFUSION did not load after the short reset");
      end
    end
    idle_window("after the short resets");

    // Shift: the macros stay disabled
    core_cycles(1);
    core_rst_n = 1'b0;
    @(negedge core_clk_out);
    #(core_period / 8.0);
    test_mode = 1'b1;
    test_mode_on = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      #(reference_period / 2.0) scan_clk = 1'b1;
      #(reference_period / 2.0) scan_clk = 1'b0;
    end
    #(reference_period / 4.0);
    for (int m = 0; m < macros; m++) begin
      if (macro_shift_edges[m] < SHIFT_CYCLES) begin
        fail($sformatf("%s saw %0d shift cycles, expected %0d", macro_name[m], macro_shift_edges[m], SHIFT_CYCLES));
      end
    end

    finish_run();
  end

  task automatic finish_run();
    int top_gates;
    int partition_gates;
    int group_pulses [GROUP_UNKNOWN + 1];
    string pulses;

    top_gates = 0;
    partition_gates = 0;
    for (int group = 0; group <= GROUP_UNKNOWN; group++) begin
      group_pulses[group] = 0;
    end
    for (int g = 0; g < gates; g++) begin
      if (gate_stripe[g] < 0) begin
        top_gates++;
        group_pulses[gate_group[g]] += gate_pulses[g];
      end else begin
        partition_gates++;
      end
    end
    pulses = "";
    for (int group = GROUP_SKID; group < GROUP_UNKNOWN; group++) begin
      pulses = {pulses, $sformatf(" %s %0d", group_t'(group).name(), group_pulses[group])};
    end
    $display("ACTIVITY: top gate pulses by group:%s", pulses);
    $display("ACTIVITY: %0d top gates, %0d partition gates, %0d macros, %0d cycles judged, %0d of them idle, %0d shots in, %0d out, %0d steps, %0d clears, core clock %0.3f ns (%0.3f measured)",
             top_gates, partition_gates, macros, judged_cycles, idle_cycles, accepted, delivered, steps, clears, core_period,
             shortest_period);
    if (shortest_period < core_period * 0.99 || shortest_period > core_period * 1.01) begin
      fail($sformatf("core clock period %0.3f ns, expected %0.3f ns", shortest_period, core_period));
    end
    for (int g = 0; g < gates; g++) begin
      if (gate_stripe[g] < 0 && gate_pulses[g] == 0) begin
        fail($sformatf("%s never pulsed, so its rule was not exercised", gate_name[g]));
      end
    end
    if (heat_refreshes == 0) begin
      fail("no HEAT_GAIN write came while a candidate waited, so the heat product's refresh was not exercised");
    end
    if (idle_cycles < MIN_IDLE_CYCLES) begin
      fail($sformatf("only %0d idle cycles watched, expected at least %0d", idle_cycles, MIN_IDLE_CYCLES));
    end
    if (steps < 11 || clears < 13) begin
      fail($sformatf("%0d steps and %0d clears, expected at least 11 and 13", steps, clears));
    end
    if (failures == 0) begin
      $display("ACTIVITY PASS");
    end else begin
      $display("ACTIVITY FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    #(1ps);
    #(core_period * 40000.0 * 4 / rhc_pkg::STENCIL_CELLS);
    fail("watchdog");
    finish_run();
  end

endmodule
