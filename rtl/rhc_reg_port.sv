// Register port on the reference clock, PLL_CTRL, and the four-phase crossing to the core.
module rhc_reg_port (
  // REFERENCE DOMAIN
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        pll_reset,
  input  logic        pll_lock,     // already on the reference clock

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_read_data
);

  localparam logic [7:0] ADDRESS_PLL_CTRL = 8'h80;
  localparam logic [3:0] RESET_LAST_CYCLE = 4'd15;  // PLL RESET stays high for 16 reference cycles

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,
    PORT_CORE_START,
    PORT_CORE_WAIT
  } port_state_t;

  port_state_t port_state;

  // HOLDING REGISTERS
  // No reset here: a core write cut by a reference reset must still see its own address and data.
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [15:0] hold_wdata;

  logic        armed;         // reg_req was low since the last acknowledge
  logic        accept;
  logic        core_request;
  logic        core_acknowledge_ref;
  logic [3:0]  reset_count;
  logic [15:0] local_read_value;
  logic        request_core;
  logic        core_acknowledge;
  logic        core_busy;
  logic        request_dropped;  // the request fell while the access ran

  assign accept = (port_state == PORT_IDLE) & reg_req & armed;

  always_ff @(posedge ref_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_comb begin
    local_read_value = 16'd0;
    if (hold_address == ADDRESS_PLL_CTRL) begin
      local_read_value = {14'd0, pll_lock, pll_reset};
    end
  end

  // REFERENCE SIDE
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      port_state <= PORT_IDLE;
      armed <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
      core_request <= 1'b0;
      pll_reset <= 1'b0;
      reset_count <= 4'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
      armed <= ~reg_req | (armed & ~accept);
      if (pll_reset) begin
        reset_count <= reset_count + 4'd1;
        if (reset_count == RESET_LAST_CYCLE) begin
          pll_reset <= 1'b0;
        end
      end
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= reg_addr[7] ? PORT_LOCAL : PORT_CORE_START;
          end
        end
        PORT_LOCAL: begin
          reg_ack <= 1'b1;
          reg_rdata <= hold_write ? 16'd0 : local_read_value;
          if (hold_write && (hold_address == ADDRESS_PLL_CTRL) && hold_wdata[0]) begin
            pll_reset <= 1'b1;
            reset_count <= 4'd0;
          end
          port_state <= PORT_IDLE;
        end
        // After a reference reset the returned acknowledge starts high, so a new request waits for it to fall.
        PORT_CORE_START: begin
          if (!core_acknowledge_ref) begin
            core_request <= 1'b1;
            port_state <= PORT_CORE_WAIT;
          end
        end
        PORT_CORE_WAIT: begin
          if (core_acknowledge_ref) begin
            core_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_write ? 16'd0 : access_read_data;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  rhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (ref_clk),
    .rst_n    (ref_rst_n),
    .data_in  (core_acknowledge),
    .data_out (core_acknowledge_ref)
  );

  // CORE SIDE
  rhc_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (core_request),
    .data_out (request_core)
  );

  // The access is taken from the holding registers in one cycle, so it happens whole or not at all.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_acknowledge <= 1'b0;
      request_dropped <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (request_core && !core_acknowledge && !core_busy && core_ready) begin
        core_busy <= 1'b1;
        request_dropped <= 1'b0;
        access_valid <= 1'b1;
      end
      if (core_busy && !request_core) begin
        request_dropped <= 1'b1;
      end
      // A request dropped by a reference reset gets no acknowledge.
      if (core_busy && access_done) begin
        core_busy <= 1'b0;
        core_acknowledge <= request_core & ~request_dropped;
      end
      if (core_acknowledge && !request_core) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core && !core_acknowledge && !core_busy && core_ready) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

endmodule
