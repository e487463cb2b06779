// ============================================================================
// snf_mask.sv : bin selection, scaling to background and count
// ============================================================================

module snf_mask
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         pass_start,
  input  logic         pass_first,
  input  logic         pass_mask_en,
  input  logic         pass_flag,
  input  logic [2:0]   pass_confirm,

  input  logic         mark_valid,
  input  logic         mark_set,
  input  logic [2:0]   mark_count,
  input  logic [12:0]  mark_excess,
  input  logic [31:0]  mark_bin,

  output logic         bin_write,
  output logic [6:0]   write_bin,
  output logic [31:0]  write_data,
  output logic [7:0]   masked
);

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic       selected;
  logic       positive;
  logic       attenuate;
  logic [4:0] shift;
  logic [6:0] bin_count;
  logic [6:1] valid_pipe;

  // Bin 0 holds the block mean and is never attenuated
  assign selected  = pass_mask_en && bin_count != '0
                     && (pass_flag ? mark_count >= pass_confirm : mark_set);
  assign positive  = !mark_excess[12] && mark_excess != '0;
  assign attenuate = selected && positive;
  assign shift     = mark_excess[11] ? 5'd16 : mark_excess[11:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count  <= '0;
      masked     <= '0;
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], mark_valid};

      // The count of a 128-point block covers both of its halves
      if (pass_first)
        masked <= '0;

      if (pass_start) begin
        bin_count <= '0;
      end else if (mark_valid) begin
        bin_count <= bin_count + 7'd1;
        if (attenuate)
          masked <= masked + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Datapath clock, on while bins are in flight
  // ==========================================================================

  logic mask_clk;

  snf_clkgate u_mask_gate (
    .clk         (clk),
    .enable      (mark_valid || valid_pipe != '0),
    .test_enable (scan_mode),
    .gated_clk   (mask_clk)
  );

  // ==========================================================================
  // Gain, then one multiplier for both parts
  // ==========================================================================

  logic [15:0]        gain;
  logic [15:0]        gain_q;
  logic [15:0]        bin_im;
  logic [4:0]         shift_q   [3];
  logic               scale_q   [3];
  logic [6:0]         index_q   [3];
  logic signed [15:0] scale_part;
  logic signed [32:0] product;

  snf_mask_gain u_gain (
    .fraction (mark_excess[6:0]),
    .gain     (gain)
  );

  always_ff @(posedge mask_clk) begin
    if (mark_valid) begin
      bin_im     <= mark_bin[31:16];
      gain_q     <= gain;
      shift_q[0] <= shift;
      scale_q[0] <= attenuate;
      index_q[0] <= bin_count;
    end
    if (valid_pipe[2]) begin
      shift_q[1] <= shift_q[0];
      scale_q[1] <= scale_q[0];
      index_q[1] <= index_q[0];
    end
    if (valid_pipe[4]) begin
      shift_q[2] <= shift_q[1];
      scale_q[2] <= scale_q[1];
      index_q[2] <= index_q[1];
    end
  end

  always_ff @(posedge mask_clk) begin
    scale_part <= mark_valid ? mark_bin[15:0] : bin_im;
  end

  snf_part_mult #(
    .A_W (16),
    .B_W (17)
  ) u_scale (
    .clk     (mask_clk),
    .a       (scale_part),
    .b       ({1'b0, gain_q}),
    .product (product)
  );

  // ==========================================================================
  // Q15 rounding, then rr by the octave shift
  // ==========================================================================

  logic signed [15:0] scaled;
  logic        [15:0] part_re;
  logic        [15:0] part_im;

  function automatic logic [15:0] round_shift(input logic signed [15:0] value,
                                              input logic [4:0] amount);
    logic signed [15:0] part;
    logic signed [16:0] sum;
    part = value >>> (amount - 5'd1);
    sum  = {part[15], part} + 17'sd1;
    return (amount == '0) ? value : sum[16:1];
  endfunction

  always_ff @(posedge mask_clk) begin
    scaled <= product[30:15] + 16'(product[14]);
    if (valid_pipe[4])
      part_re <= round_shift(scaled, shift_q[1]);
    if (valid_pipe[5])
      part_im <= round_shift(scaled, shift_q[2]);
  end

  // ==========================================================================
  // Write-back of attenuated bins only
  // ==========================================================================

  assign bin_write  = valid_pipe[6] && scale_q[2];
  assign write_bin  = index_q[2];
  assign write_data = {part_im, part_re};

endmodule
