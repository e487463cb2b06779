// ============================================================================
// snf_part_mult.sv : signed multiplier over two register stages
// ============================================================================

module snf_part_mult #(
  parameter int A_W = 16,
  parameter int B_W = 17
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] product
);

  localparam int LOW_W  = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;

  logic signed [A_W+LOW_W:0]    low_part;
  logic signed [A_W+HIGH_W-1:0] high_part;
  logic signed [A_W+B_W-1:0]    low_wide;
  logic signed [A_W+B_W-1:0]    high_wide;

  // Partial products on the split second operand
  always_ff @(posedge clk) begin
    low_part  <= a * $signed({1'b0, b[LOW_W-1:0]});
    high_part <= a * $signed(b[B_W-1:LOW_W]);
  end

  // Recombine
  assign low_wide  = low_part;
  assign high_wide = high_part;

  always_ff @(posedge clk) begin
    product <= (high_wide <<< LOW_W) + low_wide;
  end

endmodule
