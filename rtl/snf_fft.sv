// ============================================================================
// snf_fft.sv : radix-2^2 delay-feedback transform pipeline
// ============================================================================

module snf_fft (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,
  input  logic                           in_valid,
  input  logic                           in_inverse,
  input  logic [15:0]                    in_re,
  input  logic [15:0]                    in_im,
  output logic                           out_valid,
  output logic                           out_inverse,
  output logic [snf_pkg::FFT_STAGES-1:0] out_index,
  output logic [15:0]                    out_re,
  output logic [15:0]                    out_im
);

  localparam int N      = snf_pkg::FFT_LEN;
  localparam int STAGES = snf_pkg::FFT_STAGES;
  localparam int PAIRS  = STAGES / 2;

  // ---------------------------------------------------------------- stage pairs
  // Delay lines and stage counters advance only on valid words, so the
  // second half of a frame leaves while the next frame enters. Link p feeds
  // stage pair p, and link PAIRS feeds the closing step.
  logic               link_valid   [PAIRS+1];
  logic               link_inverse [PAIRS+1];
  logic signed [15:0] link_re      [PAIRS+1];
  logic signed [15:0] link_im      [PAIRS+1];

  assign link_valid[0]   = in_valid;
  assign link_inverse[0] = in_inverse;
  assign link_re[0]      = in_re;
  assign link_im[0]      = in_im;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int BLOCK = N >> (2 * p);

    logic               first_valid;
    logic               first_inverse;
    logic signed [15:0] first_re;
    logic signed [15:0] first_im;
    logic               second_valid;
    logic               second_inverse;
    logic signed [15:0] second_re;
    logic signed [15:0] second_im;

    // First butterfly
    if (p == 0) begin : g_sram
      snf_fft_bf2i_sram #(
        .DEPTH (BLOCK / 2)
      ) u_bf2i (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (link_valid[p]),
        .in_inverse  (link_inverse[p]),
        .in_re       (link_re[p]),
        .in_im       (link_im[p]),
        .out_valid   (first_valid),
        .out_inverse (first_inverse),
        .out_re      (first_re),
        .out_im      (first_im)
      );
    end else begin : g_flop
      snf_fft_bf2i #(
        .DEPTH (BLOCK / 2)
      ) u_bf2i (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .in_valid    (link_valid[p]),
        .in_inverse  (link_inverse[p]),
        .in_re       (link_re[p]),
        .in_im       (link_im[p]),
        .out_valid   (first_valid),
        .out_inverse (first_inverse),
        .out_re      (first_re),
        .out_im      (first_im)
      );
    end

    // Second butterfly
    snf_fft_bf2ii #(
      .DEPTH (BLOCK / 4)
    ) u_bf2ii (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .in_valid    (first_valid),
      .in_inverse  (first_inverse),
      .in_re       (first_re),
      .in_im       (first_im),
      .out_valid   (second_valid),
      .out_inverse (second_inverse),
      .out_re      (second_re),
      .out_im      (second_im)
    );

    // Twiddle
    if (BLOCK > 4) begin : g_twiddle
      snf_fft_twiddle #(
        .SIZE (BLOCK)
      ) u_twiddle (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (second_valid),
        .in_inverse  (second_inverse),
        .in_re       (second_re),
        .in_im       (second_im),
        .out_valid   (link_valid[p+1]),
        .out_inverse (link_inverse[p+1]),
        .out_re      (link_re[p+1]),
        .out_im      (link_im[p+1])
      );
    end else begin : g_last
      assign link_valid[p+1]   = second_valid;
      assign link_inverse[p+1] = second_inverse;
      assign link_re[p+1]      = second_re;
      assign link_im[p+1]      = second_im;
    end
  end

  // ---------------------------------------------------------------- closing step
  // An odd stage count ends with one radix-2 butterfly over pairs of words.
  logic               final_valid;
  logic               final_inverse;
  logic signed [15:0] final_re;
  logic signed [15:0] final_im;

  if (STAGES % 2 == 1) begin : g_radix2
    snf_fft_bf2i #(
      .DEPTH (1)
    ) u_bf2i (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .in_valid    (link_valid[PAIRS]),
      .in_inverse  (link_inverse[PAIRS]),
      .in_re       (link_re[PAIRS]),
      .in_im       (link_im[PAIRS]),
      .out_valid   (final_valid),
      .out_inverse (final_inverse),
      .out_re      (final_re),
      .out_im      (final_im)
    );
  end else begin : g_even
    assign final_valid   = link_valid[PAIRS];
    assign final_inverse = link_inverse[PAIRS];
    assign final_re      = link_re[PAIRS];
    assign final_im      = link_im[PAIRS];
  end

  // ---------------------------------------------------------------- outputs
  // Output position n of frame k appears FFT_STAGES + 8 cycles (16 at 256
  // points, 15 at 128) after the cycle in which input k*N + n + N - 1 is
  // offered. The cycles are the input and align registers of the first
  // stage, one register per butterfly and two per twiddle multiplier.
  assign out_valid   = final_valid;
  assign out_inverse = final_inverse;
  assign out_re      = final_re;
  assign out_im      = final_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (out_valid) begin
      out_index <= out_index + 1'b1;
    end
  end

endmodule
