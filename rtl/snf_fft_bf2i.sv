// ============================================================================
// snf_fft_bf2i.sv : first butterfly of a stage pair, flop delay
// ============================================================================

module snf_fft_bf2i #(
  parameter int DEPTH = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int COUNT_W = $clog2(2 * DEPTH);

  logic [COUNT_W-1:0] count;
  logic               combine;
  logic               primed;
  logic               held_inverse;

  logic               line_clk;
  logic        [31:0] line [DEPTH];
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_im;
  logic        [31:0] push;

  // ---------------------------------------------------------------- control
  // The first half of each block fills the line, the second half combines.
  assign combine = count[COUNT_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      primed       <= 1'b0;
      held_inverse <= 1'b0;
      out_valid    <= 1'b0;
      out_inverse  <= 1'b0;
    end else begin
      if (in_valid) begin
        count <= count + 1'b1;
      end
      if (in_valid && combine) begin
        primed       <= 1'b1;
        held_inverse <= in_inverse;
      end
      out_valid   <= in_valid && (primed || combine);
      out_inverse <= combine ? in_inverse : held_inverse;
    end
  end

  // ---------------------------------------------------------------- delay line
  snf_clkgate u_line_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= push;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign head_re = line[DEPTH-1][31:16];
  assign head_im = line[DEPTH-1][15:0];

  // ---------------------------------------------------------------- butterfly
  snf_fft_butterfly u_butterfly (
    .inverse (in_inverse),
    .a_re    (head_re),
    .a_im    (head_im),
    .b_re    (17'(in_re)),
    .b_im    (17'(in_im)),
    .sum_re  (sum_re),
    .sum_im  (sum_im),
    .diff_re (diff_re),
    .diff_im (diff_im)
  );

  assign push = combine ? {diff_re, diff_im} : {in_re, in_im};

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : head_re;
    out_im <= combine ? sum_im : head_im;
  end

endmodule
