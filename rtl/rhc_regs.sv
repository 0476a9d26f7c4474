// Core-domain registers behind the register port.
module rhc_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE PORT
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] read_data,

  // CONTROL
  output logic        readout,
  output logic [15:0] heat_gain,
  output logic        heat_gain_write,
  output logic [7:0]  diffusion,
  output logic        clear_request,
  input  logic        clear_done,
  output logic        max_latency_clear,
  output logic        table_write,
  output logic [4:0]  table_index,
  output logic [15:0] table_data,

  // STATUS
  input  logic        buffer_empty,
  input  logic        dispatch_idle,
  input  logic        step_busy,
  input  logic        clear_busy,
  input  logic        in_ready,
  input  logic [15:0] step_cycles,
  input  logic [15:0] max_latency,
  input  logic [15:0] table_read_data,
  input  logic        dose_clamp_set    // a shot's dose clamped outside readout
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_HEAT_GAIN = 8'h02;
  localparam logic [7:0] ADDRESS_DIFFUSION = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_CYCLES = 8'h04;
  localparam logic [7:0] ADDRESS_MAX_LATENCY = 8'h05;

  // Steps with a larger K oscillate, so a larger write is held at the limit
  localparam logic [7:0] DIFFUSION_LIMIT = 8'd64;

  logic        table_access;
  logic        status_clear;
  logic        dose_clamped;
  logic [15:0] read_value;

  assign table_access = (access_address[7:5] == 3'b001);
  assign table_index = access_address[4:0];
  assign table_data = access_wdata;
  assign table_write = access_valid & access_write & table_access;
  assign max_latency_clear = access_valid & access_write & (access_address == ADDRESS_MAX_LATENCY);
  assign status_clear = access_valid & access_write & (access_address == ADDRESS_STATUS);
  assign heat_gain_write = access_valid & access_write & (access_address == ADDRESS_HEAT_GAIN);

  // READ MULTIPLEXER
  always_comb begin
    read_value = 16'd0;
    if (table_access) begin
      read_value = table_read_data;
    end else begin
      case (access_address)
        ADDRESS_CTRL: read_value = {15'd0, readout};
        ADDRESS_STATUS: read_value = {11'd0, dose_clamped, in_ready, clear_busy, step_busy, buffer_empty & dispatch_idle};
        ADDRESS_HEAT_GAIN: read_value = heat_gain;
        ADDRESS_DIFFUSION: read_value = {8'd0, diffusion};
        ADDRESS_STEP_CYCLES: read_value = step_cycles;
        ADDRESS_MAX_LATENCY: read_value = max_latency;
        default: read_value = 16'd0;
      endcase
    end
  end

  // ACCESS
  // A write of CTRL.CLEAR is acknowledged only once the grid is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= 1'b0;
      heat_gain <= 16'h0100;
      diffusion <= 8'h10;
      clear_request <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid) begin
        if (access_write && (access_address == ADDRESS_CTRL)) begin
          readout <= access_wdata[0];
        end
        if (access_write && (access_address == ADDRESS_HEAT_GAIN)) begin
          heat_gain <= access_wdata;
        end
        if (access_write && (access_address == ADDRESS_DIFFUSION)) begin
          diffusion <= (access_wdata[7:0] > DIFFUSION_LIMIT) ? DIFFUSION_LIMIT : access_wdata[7:0];
        end
        if (access_write && (access_address == ADDRESS_CTRL) && access_wdata[1]) begin
          clear_request <= 1'b1;
        end else begin
          access_done <= 1'b1;
        end
      end
      if (clear_request && clear_done) begin
        clear_request <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  // READ WORD
  // The word has no reset and changes only with an access. An acknowledge that a
  // core reset cuts may already be in the reference side's synchronizer, which
  // then takes this word, so it must still hold the value that was read.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_write ? 16'd0 : read_value;
    end
  end

  // DOSE CLAMP FLAG
  // A clamp in the cycle of a STATUS write is kept, so that the host never misses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dose_clamped <= 1'b0;
    end else begin
      dose_clamped <= dose_clamp_set | (dose_clamped & ~status_clear);
    end
  end

endmodule
