// Diffusion update of one cell in four pipeline stages.
module rhc_stencil_lane (
  input  logic        clk,
  input  logic [15:0] center,
  input  logic [15:0] north,
  input  logic [15:0] south,
  input  logic [15:0] west,
  input  logic [15:0] east,
  input  logic [7:0]  diffusion,
  output logic [15:0] result
);

  // NEIGHBOUR PAIRS
  logic [16:0] vertical_q;
  logic [16:0] horizontal_q;
  logic [15:0] center_1;

  always_ff @(posedge clk) begin
    vertical_q <= 17'(north) + 17'(south);
    horizontal_q <= 17'(west) + 17'(east);
    center_1 <= center;
  end

  // LAPLACIAN
  logic signed [18:0] laplacian_q;
  logic [15:0]        center_2;

  always_ff @(posedge clk) begin
    laplacian_q <= 19'(vertical_q) + 19'(horizontal_q) - {1'b0, center_1, 2'b00};
    center_2 <= center_1;
  end

  // SCALE BY K
  // The product is kept as two partial products, one for each half of K.
  logic signed [22:0] scaled_low_q;
  logic signed [22:0] scaled_high_q;
  logic [15:0]        center_3;

  always_ff @(posedge clk) begin
    scaled_low_q <= 23'(laplacian_q) * 23'(signed'({1'b0, diffusion[3:0]}));
    scaled_high_q <= 23'(laplacian_q) * 23'(signed'({1'b0, diffusion[7:4]}));
    center_3 <= center_2;
  end

  // ADD AND CLAMP
  // The centre is added at weight 256 before the shift, which equals adding it after the
  // arithmetic shift because its low eight bits are zero.
  logic signed [27:0] updated_scaled;
  logic signed [19:0] updated;

  assign updated_scaled = 28'(scaled_low_q) + (28'(scaled_high_q) <<< 4) + 28'({center_3, 8'd0});
  assign updated = 20'(updated_scaled >>> 8);

  always_ff @(posedge clk) begin
    if (updated < 0) begin
      result <= '0;
    end else if (updated > 20'sd65535) begin
      result <= 16'hFFFF;
    end else begin
      result <= updated[15:0];
    end
  end

endmodule
