// ============================================================================
// snf_part.sv : SNF partition, eight wires
// ============================================================================

module snf_part
  import snf_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_flag,

  input  logic [1:0]   cfg_phase,
  input  logic         cfg_mask_en,
  input  logic         cfg_track_en,
  input  logic [2:0]   cfg_avg_shift,
  input  logic [9:0]   cfg_mark_thr,
  input  logic [2:0]   cfg_confirm,

  output logic [7:0]   stat_blk_drops,

  output logic         blk_valid,
  input  logic         blk_grant,
  output logic         blk_last,
  output logic [63:0]  blk_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [7:0]   in_flag_q;
  logic [1:0]   cfg_phase_q;
  logic         cfg_mask_en_q;
  logic         cfg_track_en_q;
  logic [2:0]   cfg_avg_shift_q;
  logic [9:0]   cfg_mark_thr_q;
  logic [2:0]   cfg_confirm_q;
  logic         blk_grant_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q      <= 1'b0;
      in_flag_q       <= '0;
      cfg_phase_q     <= '0;
      cfg_mask_en_q   <= 1'b0;
      cfg_track_en_q  <= 1'b0;
      cfg_avg_shift_q <= '0;
      cfg_mark_thr_q  <= '0;
      cfg_confirm_q   <= '0;
      blk_grant_q     <= 1'b0;
    end else begin
      in_valid_q      <= in_valid;
      in_flag_q       <= in_flag;
      cfg_phase_q     <= cfg_phase;
      cfg_mask_en_q   <= cfg_mask_en;
      cfg_track_en_q  <= cfg_track_en;
      cfg_avg_shift_q <= cfg_avg_shift;
      cfg_mark_thr_q  <= cfg_mark_thr;
      cfg_confirm_q   <= cfg_confirm;
      blk_grant_q     <= blk_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data_q <= in_data;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                  sweep;
  logic [8:0]            sweep_addr;
  logic                  tick;
  logic [7:0]            tick_count;
  logic                  fwd_read;
  logic [2:0]            fwd_wire;
  logic [5:0]            fwd_word;
  logic [3:0]            fwd_scale;
  logic                  fwd_region;
  logic                  inv_read;
  logic [FFT_STAGES-1:0] inv_index;
  logic                  inv_half;
  logic                  inv_live;
  logic                  pass_start;
  logic                  pass_first;
  logic [2:0]            pass_wire;
  logic                  pass_flag;
  logic [3:0]            pass_scale;
  logic                  pass_region;
  logic                  pass_half;
  logic                  pass_mask_en;
  logic                  pass_track_en;
  logic [2:0]            pass_avg_shift;
  logic [9:0]            pass_mark_thr;
  logic [2:0]            pass_confirm;
  logic                  fill_start;
  logic                  hdr_load;
  logic [2:0]            hdr_wire;
  logic                  hdr_flag;
  logic [15:0]           hdr_sequence;
  logic [3:0]            hdr_scale;
  logic [3:0]            hdr_first_scale;

  snf_part_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .in_valid_q      (in_valid_q),
    .in_data_q       (in_data_q),
    .in_flag_q       (in_flag_q),
    .cfg_phase_q     (cfg_phase_q),
    .cfg_mask_en_q   (cfg_mask_en_q),
    .cfg_track_en_q  (cfg_track_en_q),
    .cfg_avg_shift_q (cfg_avg_shift_q),
    .cfg_mark_thr_q  (cfg_mark_thr_q),
    .cfg_confirm_q   (cfg_confirm_q),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .tick            (tick),
    .tick_count      (tick_count),
    .fwd_read        (fwd_read),
    .fwd_wire        (fwd_wire),
    .fwd_word        (fwd_word),
    .fwd_scale       (fwd_scale),
    .fwd_region      (fwd_region),
    .inv_read        (inv_read),
    .inv_index       (inv_index),
    .inv_half        (inv_half),
    .inv_live        (inv_live),
    .pass_start      (pass_start),
    .pass_first      (pass_first),
    .pass_wire       (pass_wire),
    .pass_flag       (pass_flag),
    .pass_scale      (pass_scale),
    .pass_region     (pass_region),
    .pass_half       (pass_half),
    .pass_mask_en    (pass_mask_en),
    .pass_track_en   (pass_track_en),
    .pass_avg_shift  (pass_avg_shift),
    .pass_mark_thr   (pass_mark_thr),
    .pass_confirm    (pass_confirm),
    .fill_start      (fill_start),
    .hdr_load        (hdr_load),
    .hdr_wire        (hdr_wire),
    .hdr_flag        (hdr_flag),
    .hdr_sequence    (hdr_sequence),
    .hdr_scale       (hdr_scale),
    .hdr_first_scale (hdr_first_scale)
  );

  // ==========================================================================
  // Overlap buffer
  // ==========================================================================

  logic         olap_en;
  logic         olap_we;
  logic [8:0]   olap_addr;
  logic [63:0]  olap_wdata;
  logic [63:0]  olap_wmask;
  logic [63:0]  olap_rdata;
  logic         x_valid;
  logic [15:0]  x_data;

  snf_olap u_olap (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .tick       (tick),
    .tick_count (tick_count),
    .in_data_q  (in_data_q),
    .read_start (fwd_read),
    .read_wire  (fwd_wire),
    .read_word  (fwd_word),
    .read_scale (fwd_scale),
    .sram_en    (olap_en),
    .sram_we    (olap_we),
    .sram_addr  (olap_addr),
    .sram_wdata (olap_wdata),
    .sram_wmask (olap_wmask),
    .sram_rdata (olap_rdata),
    .x_valid    (x_valid),
    .x_data     (x_data)
  );

  snf_sram_1p_512x64 u_olap_sram (
    .clk   (core_clk),
    .en    (olap_en),
    .we    (olap_we),
    .addr  (olap_addr),
    .wdata (olap_wdata),
    .wmask (olap_wmask),
    .rdata (olap_rdata)
  );

  // ==========================================================================
  // Transform
  // ==========================================================================

  logic                  fft_in_valid;
  logic                  fft_in_inverse;
  logic [15:0]           fft_in_re;
  logic [15:0]           fft_in_im;
  logic                  fft_out_valid;
  logic                  fft_out_inverse;
  logic [FFT_STAGES-1:0] fft_out_index;
  logic [15:0]           fft_out_re;
  logic [15:0]           fft_out_im;

  snf_fft u_fft (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .in_valid    (fft_in_valid),
    .in_inverse  (fft_in_inverse),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_valid   (fft_out_valid),
    .out_inverse (fft_out_inverse),
    .out_index   (fft_out_index),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im)
  );

  // ==========================================================================
  // Reorder memory
  // ==========================================================================

  logic         fill_pending;
  logic         slot_free;
  logic         fill_first;
  logic         fill_live;
  logic         fill_slot;
  logic [3:0]   fill_scale;
  logic [3:0]   fill_first_scale;
  logic         fill_done;
  logic         bin_read;
  logic [6:0]   read_bin;
  logic         bin_write;
  logic [6:0]   write_bin;
  logic [31:0]  write_data;
  logic         beat_read;
  logic         beat_slot;
  logic [5:0]   beat_word;
  logic         beat_grant;
  logic         reorder_a_en;
  logic         reorder_a_we;
  logic [8:0]   reorder_a_addr;
  logic [31:0]  reorder_a_wdata;
  logic [31:0]  reorder_a_wmask;
  logic [31:0]  reorder_a_rdata;
  logic         reorder_b_en;
  logic         reorder_b_we;
  logic [8:0]   reorder_b_addr;
  logic [31:0]  reorder_b_wdata;
  logic [31:0]  reorder_b_wmask;
  logic [31:0]  reorder_b_rdata;

  snf_reorder u_reorder (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .x_valid          (x_valid),
    .x_data           (x_data),
    .inv_read         (inv_read),
    .inv_index        (inv_index),
    .inv_half         (inv_half),
    .inv_live         (inv_live),
    .fwd_region       (fwd_region),
    .fft_in_valid     (fft_in_valid),
    .fft_in_inverse   (fft_in_inverse),
    .fft_in_re        (fft_in_re),
    .fft_in_im        (fft_in_im),
    .fft_out_valid    (fft_out_valid),
    .fft_out_inverse  (fft_out_inverse),
    .fft_out_index    (fft_out_index),
    .fft_out_re       (fft_out_re),
    .fft_out_im       (fft_out_im),
    .fill_pending     (fill_pending),
    .slot_free        (slot_free),
    .fill_first       (fill_first),
    .fill_live        (fill_live),
    .fill_slot        (fill_slot),
    .fill_scale       (fill_scale),
    .fill_first_scale (fill_first_scale),
    .fill_done        (fill_done),
    .pass_region      (pass_region),
    .pass_half        (pass_half),
    .bin_read         (bin_read),
    .read_bin         (read_bin),
    .bin_write        (bin_write),
    .write_bin        (write_bin),
    .write_data       (write_data),
    .beat_read        (beat_read),
    .beat_slot        (beat_slot),
    .beat_word        (beat_word),
    .beat_grant       (beat_grant),
    .a_en             (reorder_a_en),
    .a_we             (reorder_a_we),
    .a_addr           (reorder_a_addr),
    .a_wdata          (reorder_a_wdata),
    .a_wmask          (reorder_a_wmask),
    .b_en             (reorder_b_en),
    .b_we             (reorder_b_we),
    .b_addr           (reorder_b_addr),
    .b_wdata          (reorder_b_wdata),
    .b_wmask          (reorder_b_wmask),
    .b_rdata          (reorder_b_rdata)
  );

  snf_sram_2p_512x32 u_reorder_sram (
    .clk     (core_clk),
    .a_en    (reorder_a_en),
    .a_we    (reorder_a_we),
    .a_addr  (reorder_a_addr),
    .a_wdata (reorder_a_wdata),
    .a_wmask (reorder_a_wmask),
    .a_rdata (reorder_a_rdata),
    .b_en    (reorder_b_en),
    .b_we    (reorder_b_we),
    .b_addr  (reorder_b_addr),
    .b_wdata (reorder_b_wdata),
    .b_wmask (reorder_b_wmask),
    .b_rdata (reorder_b_rdata)
  );

  // ==========================================================================
  // Tracker and mask
  // ==========================================================================

  logic         spectra_a_en;
  logic         spectra_a_we;
  logic [8:0]   spectra_a_addr;
  logic [31:0]  spectra_a_wdata;
  logic [31:0]  spectra_a_wmask;
  logic [31:0]  spectra_a_rdata;
  logic         spectra_b_en;
  logic         spectra_b_we;
  logic [8:0]   spectra_b_addr;
  logic [31:0]  spectra_b_wdata;
  logic [31:0]  spectra_b_wmask;
  logic [31:0]  spectra_b_rdata;
  logic         mark_valid;
  logic         mark_set;
  logic [2:0]   mark_count;
  logic [12:0]  mark_excess;
  logic [31:0]  mark_bin;
  logic [7:0]   masked;

  snf_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .pass_start     (pass_start),
    .pass_wire      (pass_wire),
    .pass_flag      (pass_flag),
    .pass_scale     (pass_scale),
    .pass_track_en  (pass_track_en),
    .pass_avg_shift (pass_avg_shift),
    .pass_mark_thr  (pass_mark_thr),
    .bin_read       (bin_read),
    .read_bin       (read_bin),
    .bin_rdata      (reorder_b_rdata),
    .sp_a_en        (spectra_a_en),
    .sp_a_we        (spectra_a_we),
    .sp_a_addr      (spectra_a_addr),
    .sp_a_wdata     (spectra_a_wdata),
    .sp_a_wmask     (spectra_a_wmask),
    .sp_a_rdata     (spectra_a_rdata),
    .sp_b_en        (spectra_b_en),
    .sp_b_we        (spectra_b_we),
    .sp_b_addr      (spectra_b_addr),
    .sp_b_wdata     (spectra_b_wdata),
    .sp_b_wmask     (spectra_b_wmask),
    .mark_valid     (mark_valid),
    .mark_set       (mark_set),
    .mark_count     (mark_count),
    .mark_excess    (mark_excess),
    .mark_bin       (mark_bin)
  );

  snf_sram_2p_512x32 u_spectra_sram (
    .clk     (core_clk),
    .a_en    (spectra_a_en),
    .a_we    (spectra_a_we),
    .a_addr  (spectra_a_addr),
    .a_wdata (spectra_a_wdata),
    .a_wmask (spectra_a_wmask),
    .a_rdata (spectra_a_rdata),
    .b_en    (spectra_b_en),
    .b_we    (spectra_b_we),
    .b_addr  (spectra_b_addr),
    .b_wdata (spectra_b_wdata),
    .b_wmask (spectra_b_wmask),
    .b_rdata (spectra_b_rdata)
  );

  snf_mask u_mask (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .pass_start   (pass_start),
    .pass_first   (pass_first),
    .pass_mask_en (pass_mask_en),
    .pass_flag    (pass_flag),
    .pass_confirm (pass_confirm),
    .mark_valid   (mark_valid),
    .mark_set     (mark_set),
    .mark_count   (mark_count),
    .mark_excess  (mark_excess),
    .mark_bin     (mark_bin),
    .bin_write    (bin_write),
    .write_bin    (write_bin),
    .write_data   (write_data),
    .masked       (masked)
  );

  // ==========================================================================
  // Output slots and block interface
  // ==========================================================================

  snf_discard u_discard (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .fill_start       (fill_start),
    .hdr_load         (hdr_load),
    .hdr_wire         (hdr_wire),
    .hdr_flag         (hdr_flag),
    .hdr_sequence     (hdr_sequence),
    .hdr_scale        (hdr_scale),
    .hdr_first_scale  (hdr_first_scale),
    .hdr_masked       (masked),
    .fill_pending     (fill_pending),
    .slot_free        (slot_free),
    .fill_first       (fill_first),
    .fill_live        (fill_live),
    .fill_slot        (fill_slot),
    .fill_scale       (fill_scale),
    .fill_first_scale (fill_first_scale),
    .fill_done        (fill_done),
    .grant_q          (blk_grant_q),
    .beat_read        (beat_read),
    .beat_slot        (beat_slot),
    .beat_word        (beat_word),
    .beat_grant       (beat_grant),
    .beat_rdata       (reorder_a_rdata),
    .blk_valid        (blk_valid),
    .blk_last         (blk_last),
    .blk_data         (blk_data),
    .stat_blk_drops   (stat_blk_drops)
  );

endmodule
