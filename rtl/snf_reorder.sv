// ============================================================================
// snf_reorder.sv : reorder memory ports and transform input and output
// ============================================================================

module snf_reorder
  import snf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  x_valid,
  input  logic [15:0]           x_data,

  input  logic                  inv_read,
  input  logic [FFT_STAGES-1:0] inv_index,
  input  logic                  inv_half,
  input  logic                  inv_live,
  input  logic                  fwd_region,

  output logic                  fft_in_valid,
  output logic                  fft_in_inverse,
  output logic [15:0]           fft_in_re,
  output logic [15:0]           fft_in_im,

  input  logic                  fft_out_valid,
  input  logic                  fft_out_inverse,
  input  logic [FFT_STAGES-1:0] fft_out_index,
  input  logic [15:0]           fft_out_re,
  input  logic [15:0]           fft_out_im,

  input  logic                  fill_pending,
  input  logic                  slot_free,
  output logic                  fill_first,
  input  logic                  fill_live,
  input  logic                  fill_slot,
  input  logic [3:0]            fill_scale,
  input  logic [3:0]            fill_first_scale,
  output logic                  fill_done,

  input  logic                  pass_region,
  input  logic                  pass_half,
  input  logic                  bin_read,
  input  logic [6:0]            read_bin,
  input  logic                  bin_write,
  input  logic [6:0]            write_bin,
  input  logic [31:0]           write_data,

  input  logic                  beat_read,
  input  logic                  beat_slot,
  input  logic [5:0]            beat_word,
  output logic                  beat_grant,

  output logic                  a_en,
  output logic                  a_we,
  output logic [8:0]            a_addr,
  output logic [31:0]           a_wdata,
  output logic [31:0]           a_wmask,

  output logic                  b_en,
  output logic                  b_we,
  output logic [8:0]            b_addr,
  output logic [31:0]           b_wdata,
  output logic [31:0]           b_wmask,
  input  logic [31:0]           b_rdata
);

  // At 256 points the forward bins of region r sit at 256r + k (k = 0..128)
  // and the kept samples of output slot q at 256q + 192 + word. At 128 the
  // bins of half block b sit at 256r + 128b + k (k = 0..64) and the kept
  // half b of slot q at 256q + 128b + 96 + word.

  localparam int HALVES = (FFT_LEN == 128) ? 2 : 1;
  localparam int L      = FFT_STAGES;

  // ==========================================================================
  // Inverse input, Hermitian order
  // ==========================================================================

  logic [L-1:0] inv_bin;
  logic [1:0]   inv_pipe;
  logic [1:0]   mirror_pipe;
  logic [1:0]   live_pipe;

  assign inv_bin = (inv_index > L'(FFT_LEN / 2)) ? L'(-inv_index) : inv_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_pipe    <= '0;
      mirror_pipe <= '0;
      live_pipe   <= '0;
    end else begin
      inv_pipe    <= {inv_pipe[0], inv_read};
      mirror_pipe <= {mirror_pipe[0], inv_index > L'(FFT_LEN / 2)};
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

  logic [L-1:0]       element;
  logic               out_half;
  logic               keep_bin;
  logic               kept_element;
  logic               keep_sample;
  logic [L-2:0]       kept_index;
  logic [3:0]         kept_scale;
  logic signed [15:0] out_re;
  logic signed [15:0] shifted;
  logic signed [16:0] rounded;
  logic [15:0]        sample;

  always_comb begin
    for (int b = 0; b < L; b++)
      element[b] = fft_out_index[L - 1 - b];
  end

  // Frames leave as F_a, I_a, F_b, I_b at 128 points, so the half flips
  // after every inverse frame.
  if (HALVES == 2) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        out_half <= 1'b0;
      else if (fft_out_valid && fft_out_inverse && fft_out_index == '1)
        out_half <= ~out_half;
    end
  end else begin : g_whole
    assign out_half = 1'b0;
  end

  assign keep_bin     = fft_out_valid && !fft_out_inverse && element <= L'(FFT_LEN / 2);
  assign kept_element = fft_out_valid && fft_out_inverse
                        && (element[L-1:L-2] == 2'b01 || element[L-1:L-2] == 2'b10);
  assign kept_index   = {element[L-1], element[L-3:0]};
  assign kept_scale   = (HALVES == 2 && !out_half) ? fill_first_scale : fill_scale;

  // A waiting block takes the free slot at its first kept sample, or is
  // dropped there and writes nothing.
  assign fill_first  = kept_element && fill_pending;
  assign keep_sample = kept_element && (fill_live || (fill_pending && slot_free));

  // Kept sample o = rr(re, h), limited to +-32767
  assign out_re  = fft_out_re;
  assign shifted = out_re >>> (kept_scale - 4'd1);
  assign rounded = {shifted[15], shifted} + 17'sd1;

  always_comb begin
    if (kept_scale != 4'd0)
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
      fill_done <= fft_out_valid && fft_out_inverse && fill_live && fft_out_index == '1
                   && (HALVES == 1 || out_half);
    end
  end

  logic [8:0] sample_addr;
  logic [8:0] bin_addr;
  logic [8:0] beat_addr;

  if (HALVES == 2) begin : g_addr_half
    assign sample_addr = {fill_slot, out_half, 2'b11, kept_index[5:1]};
    assign bin_addr    = {fwd_region, out_half, element};
    assign beat_addr   = {beat_slot, beat_word[5], 2'b11, beat_word[4:0]};
  end else begin : g_addr_whole
    assign sample_addr = {fill_slot, 2'b11, kept_index[6:1]};
    assign bin_addr    = {fwd_region, element};
    assign beat_addr   = {beat_slot, 2'b11, beat_word};
  end

  always_ff @(posedge clk) begin
    if (fft_out_inverse) begin
      write_addr <= sample_addr;
      write_word <= {sample, sample};
      write_mask <= kept_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end else begin
      write_addr <= bin_addr;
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
    a_addr  = write_we ? write_addr : beat_addr;
    a_wdata = write_word;
    a_wmask = write_mask;
  end

  // ==========================================================================
  // Port B: inverse input, then the tracker and mask pass
  // ==========================================================================

  logic [8:0] inv_addr;
  logic [1:0] pass_base;

  if (HALVES == 2) begin : g_port_b_half
    assign inv_addr  = {!fwd_region, inv_half, inv_bin};
    assign pass_base = {pass_region, pass_half};
  end else begin : g_port_b_whole
    assign inv_addr  = {!fwd_region, inv_bin};
    assign pass_base = {pass_region, 1'b0};
  end

  always_comb begin
    b_en    = inv_read || bin_read || bin_write;
    b_we    = bin_write;
    b_wdata = write_data;
    b_wmask = '1;
    if (inv_read)
      b_addr = inv_addr;
    else if (bin_write)
      b_addr = {pass_base, write_bin};
    else
      b_addr = {pass_base, read_bin};
  end

endmodule
