// ============================================================================
// snf_tracker_logpow.sv : bin log power in 1/64 octave units
// ============================================================================

module snf_tracker_logpow
  import snf_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] part,
  input  logic        [3:0]  scale,
  output logic        [11:0] level
);

  // ==========================================================================
  // Power, both squares on one multiplier
  // ==========================================================================

  logic signed [32:0] product;
  logic        [31:0] square;
  logic        [31:0] power;

  snf_part_mult #(
    .A_W (16),
    .B_W (17)
  ) u_square (
    .clk     (clk),
    .a       (part),
    .b       (17'(part)),
    .product (product)
  );

  always_ff @(posedge clk) begin
    square <= product[31:0];
    power  <= square + product[31:0];
  end

  // ==========================================================================
  // Exponent and six fraction bits
  // ==========================================================================

  logic [4:0]  exponent;
  logic [4:0]  exponent_q;
  logic [31:0] coarse_q;
  logic [31:0] normalized;
  logic [5:0]  fraction;
  logic        zero_q;

  always_comb begin
    exponent = '0;
    for (int b = 0; b < 32; b++)
      if (power[b])
        exponent = 5'(b);
  end

  // The normalizing shift by 31 - e is split over the two stages: whole
  // bytes here, the remaining bits with the level sum.
  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    coarse_q   <= power << {~exponent[4:3], 3'b000};
    zero_q     <= power == '0;
  end

  assign normalized = coarse_q << ~exponent_q[2:0];
  assign fraction   = normalized[30:25];

  // ==========================================================================
  // Level in the unscaled domain, limited to 12 bits
  // ==========================================================================

  logic signed [13:0] offset;
  logic signed [13:0] unscaled;

  assign offset   = 14'(signed'(5'(FFT_STAGES)) - signed'({1'b0, scale})) <<< 7;
  assign unscaled = (zero_q ? 14'sd0 : signed'({3'b0, exponent_q, fraction})) + offset;

  always_ff @(posedge clk) begin
    if (unscaled < 0)
      level <= '0;
    else if (unscaled > 14'sd4095)
      level <= 12'hFFF;
    else
      level <= unscaled[11:0];
  end

endmodule
