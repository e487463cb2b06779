// ============================================================================
// snf_reorder.sv : reorder memory ports and transform input and output
// ============================================================================

module snf_reorder
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         x_valid,
  input  logic [15:0]  x_data,

  input  logic         inv_read,
  input  logic [7:0]   inv_index,
  input  logic         inv_live,
  input  logic         fwd_region,

  output logic         fft_in_valid,
  output logic         fft_in_inverse,
  output logic [15:0]  fft_in_re,
  output logic [15:0]  fft_in_im,

  input  logic         fft_out_valid,
  input  logic         fft_out_inverse,
  input  logic [7:0]   fft_out_index,
  input  logic [15:0]  fft_out_re,
  input  logic [15:0]  fft_out_im,

  input  logic         fill_live,
  input  logic         fill_slot,
  input  logic [3:0]   fill_scale,
  output logic         fill_done,

  input  logic         pass_region,
  input  logic         bin_read,
  input  logic [6:0]   read_bin,
  input  logic         bin_write,
  input  logic [6:0]   write_bin,
  input  logic [31:0]  write_data,

  input  logic         beat_read,
  input  logic         beat_slot,
  input  logic [5:0]   beat_word,
  output logic         beat_grant,

  output logic         a_en,
  output logic         a_we,
  output logic [8:0]   a_addr,
  output logic [31:0]  a_wdata,
  output logic [31:0]  a_wmask,

  output logic         b_en,
  output logic         b_we,
  output logic [8:0]   b_addr,
  output logic [31:0]  b_wdata,
  output logic [31:0]  b_wmask,
  input  logic [31:0]  b_rdata
);

  // Forward bins of region r sit at 256r + k (k = 0..128), the kept samples
  // of output slot q at 256q + 192 + word.

  // ==========================================================================
  // Inverse input, Hermitian order
  // ==========================================================================

  logic [7:0] inv_bin;
  logic [1:0] inv_pipe;
  logic [1:0] mirror_pipe;
  logic [1:0] live_pipe;

  assign inv_bin = (inv_index > 8'(FFT_LEN / 2)) ? 8'(-inv_index) : inv_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_pipe    <= '0;
      mirror_pipe <= '0;
      live_pipe   <= '0;
    end else begin
      inv_pipe    <= {inv_pipe[0], inv_read};
      mirror_pipe <= {mirror_pipe[0], inv_index > 8'(FFT_LEN / 2)};
      live_pipe   <= {live_pipe[0], inv_live};
    end
  end

  // conj(Y[n]) with saturated negation: bins below N/2 are negated once,
  // mirrored bins twice, which only moves -32768 to -32767.
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic signed [15:0] conj_im;

  assign bin_re = b_rdata[15:0];
  assign bin_im = b_rdata[31:16];

  always_comb begin
    if (bin_im == -16'sd32768)
      conj_im = mirror_pipe[1] ? -16'sd32767 : 16'sd32767;
    else
      conj_im = mirror_pipe[1] ? bin_im : -bin_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_valid   <= 1'b0;
      fft_in_inverse <= 1'b0;
    end else begin
      fft_in_valid   <= x_valid || inv_pipe[1];
      fft_in_inverse <= !x_valid && inv_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      fft_in_re <= x_data;
      fft_in_im <= '0;
    end else if (live_pipe[1]) begin
      fft_in_re <= bin_re;
      fft_in_im <= conj_im;
    end else begin
      fft_in_re <= '0;
      fft_in_im <= '0;
    end
  end

  // ==========================================================================
  // Transform output: forward bins and kept samples
  // ==========================================================================

  logic [7:0]         element;
  logic               keep_bin;
  logic               keep_sample;
  logic [6:0]         kept_index;
  logic signed [15:0] out_re;
  logic signed [15:0] shifted;
  logic signed [16:0] rounded;
  logic [15:0]        sample;

  always_comb begin
    for (int b = 0; b < 8; b++)
      element[b] = fft_out_index[7 - b];
  end

  assign keep_bin    = fft_out_valid && !fft_out_inverse && element <= 8'(FFT_LEN / 2);
  assign keep_sample = fft_out_valid && fft_out_inverse && fill_live
                       && (element[7:6] == 2'b01 || element[7:6] == 2'b10);
  assign kept_index  = {element[7], element[5:0]};

  // Kept sample o = rr(re, h), limited to +-32767
  assign out_re  = fft_out_re;
  assign shifted = out_re >>> (fill_scale - 4'd1);
  assign rounded = {shifted[15], shifted} + 17'sd1;

  always_comb begin
    if (fill_scale != 4'd0)
      sample = rounded[16:1];
    else if (out_re == -16'sd32768)
      sample = 16'h8001;
    else
      sample = out_re;
  end

  logic        write_we;
  logic [8:0]  write_addr;
  logic [31:0] write_word;
  logic [31:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_we  <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      write_we  <= keep_bin || keep_sample;
      fill_done <= fft_out_valid && fft_out_inverse && fill_live && fft_out_index == 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_inverse) begin
      write_addr <= {fill_slot, 2'b11, kept_index[6:1]};
      write_word <= {sample, sample};
      write_mask <= kept_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end else begin
      write_addr <= {fwd_region, element};
      write_word <= {fft_out_im, fft_out_re};
      write_mask <= '1;
    end
  end

  // ==========================================================================
  // Port A: transform writes first, block beats in the free cycles
  // ==========================================================================

  assign beat_grant = beat_read && !write_we;

  always_comb begin
    a_en    = write_we || beat_read;
    a_we    = write_we;
    a_addr  = write_we ? write_addr : {beat_slot, 2'b11, beat_word};
    a_wdata = write_word;
    a_wmask = write_mask;
  end

  // ==========================================================================
  // Port B: inverse input, then the tracker and mask pass
  // ==========================================================================

  always_comb begin
    b_en    = inv_read || bin_read || bin_write;
    b_we    = bin_write;
    b_wdata = write_data;
    b_wmask = '1;
    if (inv_read)
      b_addr = {!fwd_region, inv_bin};
    else if (bin_write)
      b_addr = {pass_region, 1'b0, write_bin};
    else
      b_addr = {pass_region, 1'b0, read_bin};
  end

endmodule
