// ============================================================================
// snf_fft_butterfly.sv : transform butterfly with frame scaling
// ============================================================================

module snf_fft_butterfly (
  input  logic               inverse,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] diff_re,
  output logic signed [15:0] diff_im
);

  // Forward frames halve with rounding, inverse frames saturate. The halved
  // value is clipped as well, because -32768 inputs can reach +32768 after
  // halving, which never occurs for blocks scaled to 16383.
  function automatic logic signed [15:0] scale(input logic signed [17:0] value,
                                               input logic inverse_frame);
    logic signed [17:0] halved;
    logic signed [17:0] limited;
    halved = (value + 18'sd1) >>> 1;
    limited = inverse_frame ? value : halved;
    if (limited > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (limited < -18'sd32768) begin
      return 16'sh8000;
    end
    return limited[15:0];
  endfunction

  // Full-width sums
  logic signed [17:0] wide_sum_re;
  logic signed [17:0] wide_sum_im;
  logic signed [17:0] wide_diff_re;
  logic signed [17:0] wide_diff_im;

  assign wide_sum_re  = 18'(a_re) + 18'(b_re);
  assign wide_sum_im  = 18'(a_im) + 18'(b_im);
  assign wide_diff_re = 18'(a_re) - 18'(b_re);
  assign wide_diff_im = 18'(a_im) - 18'(b_im);

  // Scaling
  assign sum_re  = scale(wide_sum_re, inverse);
  assign sum_im  = scale(wide_sum_im, inverse);
  assign diff_re = scale(wide_diff_re, inverse);
  assign diff_im = scale(wide_diff_im, inverse);

endmodule
