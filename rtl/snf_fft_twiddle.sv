// ============================================================================
// snf_fft_twiddle.sv : twiddle table and two-stage complex multiplier
// ============================================================================

module snf_fft_twiddle #(
  parameter int SIZE = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int POSITION_W = $clog2(SIZE);
  localparam int QUARTER    = SIZE / 4;

  // ---------------------------------------------------------------- table
  localparam logic signed [127:0] ONE_Q60 = 128'sd1 <<< 60;
  localparam logic signed [127:0] PI_Q60  = 128'sd3622009729038561421;

  // Entry f is floor(16384 cos(2 pi f / SIZE) + 0.5) for f = 0 .. SIZE/4.
  // The cosine is summed as a Q60 Taylor series, from the sine of the
  // complementary angle beyond the first octant, which leaves every entry
  // more than 0.005 from a rounding tie. Each series step stays a separate
  // statement with a wide order, because Icarus misevaluates the combined
  // expression in a constant function.
  function automatic logic [15:0] cosine_entry(input int f);
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] total;
    logic signed [127:0] order;
    if (8 * f <= SIZE) begin
      angle = 2 * PI_Q60 * f / SIZE;
      term  = ONE_Q60;
      order = 0;
    end else begin
      angle = 2 * PI_Q60 * (QUARTER - f) / SIZE;
      term  = angle;
      order = 1;
    end
    square = angle * angle / ONE_Q60;
    total  = term;
    for (int i = 0; i < 10; i++) begin
      term  = term * square / ONE_Q60;
      term  = term / ((order + 1) * (order + 2));
      term  = -term;
      total = total + term;
      order = order + 2;
    end
    return 16'((total + (128'sd1 <<< 45)) >>> 46);
  endfunction

  logic [15:0] cosine_rom [QUARTER+1];

  for (genvar f = 0; f <= QUARTER; f++) begin : g_rom
    localparam logic [15:0] ENTRY = cosine_entry(f);
    assign cosine_rom[f] = ENTRY;
  end

  // ---------------------------------------------------------------- position
  // The coefficient registers always hold the factor of the next word, so
  // that the multiplier starts from flops. Word m of a block gets
  // W^(r K[q]) with q = m / (SIZE/4), r = m mod (SIZE/4) and K = 0, 2, 1, 3.
  logic        [POSITION_W-1:0] position;
  logic        [POSITION_W-1:0] next_position;
  logic        [POSITION_W-3:0] offset;
  logic        [POSITION_W-1:0] exponent;
  logic        [1:0]            quadrant;
  logic        [POSITION_W-3:0] angle_index;
  logic signed [15:0]           cosine;
  logic signed [15:0]           sine;
  logic signed [15:0]           next_cos;
  logic signed [15:0]           next_sin;
  logic signed [15:0]           coef_cos;
  logic signed [15:0]           coef_sin;

  assign next_position = position + 1'b1;
  assign offset        = next_position[POSITION_W-3:0];

  always_comb begin
    case (next_position[POSITION_W-1:POSITION_W-2])
      2'd0:    exponent = '0;
      2'd1:    exponent = POSITION_W'({offset, 1'b0});
      2'd2:    exponent = POSITION_W'(offset);
      default: exponent = POSITION_W'(offset) + POSITION_W'({offset, 1'b0});
    endcase
  end

  // Quadrant folding
  assign quadrant    = exponent[POSITION_W-1:POSITION_W-2];
  assign angle_index = exponent[POSITION_W-3:0];
  assign cosine      = cosine_rom[angle_index];
  assign sine        = cosine_rom[QUARTER-angle_index];

  always_comb begin
    case (quadrant)
      2'd0: begin
        next_cos = cosine;
        next_sin = sine;
      end
      2'd1: begin
        next_cos = -sine;
        next_sin = cosine;
      end
      default: begin
        next_cos = -cosine;
        next_sin = -sine;
      end
    endcase
  end

  // Reset loads the factor of word 0, which is 1.0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      coef_cos <= 16'sd16384;
      coef_sin <= 16'sd0;
    end else if (in_valid) begin
      position <= next_position;
      coef_cos <= next_cos;
      coef_sin <= next_sin;
    end
  end

  // ---------------------------------------------------------------- products
  // Each coefficient is split into a signed high byte and an unsigned low
  // byte, and the eight 16x8 products are summed in the second stage. A full
  // 16x16 product in one stage leaves no margin at the slow corner.
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign cos_high = coef_cos[15:8];
  assign cos_low  = {1'b0, coef_cos[7:0]};
  assign sin_high = coef_sin[15:8];
  assign sin_low  = {1'b0, coef_sin[7:0]};

  logic               product_valid;
  logic               product_inverse;
  logic signed [22:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [22:0] im_sin_high;
  logic signed [23:0] im_sin_low;
  logic signed [22:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [22:0] re_sin_high;
  logic signed [23:0] re_sin_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid   <= 1'b0;
      product_inverse <= 1'b0;
    end else begin
      product_valid   <= in_valid;
      product_inverse <= in_inverse;
    end
  end

  always_ff @(posedge clk) begin
    re_cos_high <= in_re * cos_high;
    re_cos_low  <= in_re * cos_low;
    im_sin_high <= in_im * sin_high;
    im_sin_low  <= in_im * sin_low;
    im_cos_high <= in_im * cos_high;
    im_cos_low  <= in_im * cos_low;
    re_sin_high <= in_re * sin_high;
    re_sin_low  <= in_re * sin_low;
  end

  // ---------------------------------------------------------------- sums
  // Rounding and saturation
  function automatic logic signed [15:0] round_saturate(input logic signed [31:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 14);
    if (shifted > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -18'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  assign sum_re = ((32'(re_cos_high) + 32'(im_sin_high)) <<< 8)
                + 32'(re_cos_low) + 32'(im_sin_low) + 32'sd8192;
  assign sum_im = ((32'(im_cos_high) - 32'(re_sin_high)) <<< 8)
                + 32'(im_cos_low) - 32'(re_sin_low) + 32'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_inverse <= 1'b0;
    end else begin
      out_valid   <= product_valid;
      out_inverse <= product_inverse;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= round_saturate(sum_re);
    out_im <= round_saturate(sum_im);
  end

endmodule
