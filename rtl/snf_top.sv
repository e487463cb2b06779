// ============================================================================
// snf_top.sv : SNF top level
// ============================================================================

module snf_top
  import snf_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         adc_valid,
  input  logic [383:0] adc_data,
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic valid_rst_n;
  logic regs_rst_n;

  // The copy of the core reset's last stage clears only out_valid, from
  // beside the stream pins, so that out_valid falls within the stream's
  // output budget after the asserting edge (SNF Specification, section 8.2).
  snf_rstsync #(
    .COPY (1'b1)
  ) u_core_rstsync (
    .clk        (core_clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_rst_n),
    .rst_copy_n (valid_rst_n)
  );

  snf_rstsync u_axi_rstsync (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (regs_rst_n),
    .rst_copy_n ()
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         write_enable;
  logic [9:0]   write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strb;
  logic         read_take;
  logic [9:0]   read_addr;
  logic [31:0]  read_data;
  logic         mask_en;
  logic         track_en;
  logic [15:0]  thr_hi;
  logic [15:0]  thr_lo;
  logic [3:0]   leak_shift;
  logic [4:0]   median_min;
  logic [2:0]   avg_shift;
  logic [9:0]   mark_thr;
  logic [2:0]   confirm;
  logic [383:0] pedestal;
  logic [511:0] beta;
  logic [31:0]  wire_toggle;
  logic [15:0]  tick_drops;
  logic [31:0]  blk_drops;
  logic [15:0]  blocks;
  logic [15:0]  median_a;
  logic [15:0]  median_b;

  snf_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (regs_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .read_take     (read_take),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  snf_regs u_regs (
    .axi_clk      (axi_clk),
    .rst_n        (regs_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_strb   (write_strb),
    .read_take    (read_take),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .mask_en      (mask_en),
    .track_en     (track_en),
    .thr_hi       (thr_hi),
    .thr_lo       (thr_lo),
    .leak_shift   (leak_shift),
    .median_min   (median_min),
    .avg_shift    (avg_shift),
    .mark_thr     (mark_thr),
    .confirm      (confirm),
    .pedestal     (pedestal),
    .beta         (beta),
    .wire_toggle  (wire_toggle),
    .tick_drops   (tick_drops),
    .blk_drops    (blk_drops),
    .blocks       (blocks),
    .median_a     (median_a),
    .median_b     (median_b)
  );

  // ==========================================================================
  // Capture, front end and median
  // ==========================================================================

  logic [383:0] sample;
  logic         tick_start;
  logic [3:0]   y_valid;
  logic [2:0]   y_index [4];
  logic [15:0]  y       [4];
  logic [3:0]   y_last;
  logic [31:0]  flag;

  snf_adc_capture u_adc_capture (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .sample     (sample),
    .tick_start (tick_start),
    .tick_drops (tick_drops)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_slice
    snf_frontend u_frontend (
      .core_clk    (core_clk),
      .rst_n       (core_rst_n),
      .scan_mode   (scan_mode),
      .tick_start  (tick_start),
      .sample      (sample[96*p +: 96]),
      .pedestal    (pedestal[96*p +: 96]),
      .beta        (beta[128*p +: 128]),
      .wire_toggle (wire_toggle[8*p +: 8]),
      .regs_rst_n  (regs_rst_n),
      .thr_hi      (thr_hi),
      .thr_lo      (thr_lo),
      .leak_shift  (leak_shift),
      .y_valid     (y_valid[p]),
      .y_index     (y_index[p]),
      .y           (y[p]),
      .y_last      (y_last[p]),
      .flag        (flag[8*p +: 8])
    );
  end

  logic         part_valid_a;
  logic         part_valid_b;
  logic [255:0] part_data_a;
  logic [255:0] part_data_b;

  snf_median u_median_a (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .tick_start (tick_start),
    .median_min (median_min),
    .lo_valid   (y_valid[0]),
    .lo_index   (y_index[0]),
    .lo_y       (y[0]),
    .hi_valid   (y_valid[1]),
    .hi_index   (y_index[1]),
    .hi_y       (y[1]),
    .start      (y_last[0]),
    .flag       (flag[15:0]),
    .part_valid (part_valid_a),
    .part_data  (part_data_a),
    .median     (median_a)
  );

  snf_median u_median_b (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .tick_start (tick_start),
    .median_min (median_min),
    .lo_valid   (y_valid[2]),
    .lo_index   (y_index[2]),
    .lo_y       (y[2]),
    .hi_valid   (y_valid[3]),
    .hi_index   (y_index[3]),
    .hi_y       (y[3]),
    .start      (y_last[2]),
    .flag       (flag[31:16]),
    .part_valid (part_valid_b),
    .part_data  (part_data_b),
    .median     (median_b)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]   in_valid;
  logic [511:0] in_data;
  logic [3:0]   cfg_mask_en;
  logic [3:0]   cfg_track_en;
  logic [2:0]   cfg_avg_shift [4];
  logic [9:0]   cfg_mark_thr  [4];
  logic [2:0]   cfg_confirm   [4];
  logic [7:0]   stat_blk_drops [4];
  logic [3:0]   blk_valid;
  logic [3:0]   blk_grant;
  logic [3:0]   blk_last;
  logic [255:0] blk_data;

  assign in_valid = {part_valid_b, part_valid_b, part_valid_a, part_valid_a};
  assign in_data  = {part_data_b, part_data_a};

  for (genvar p = 0; p < PARTS; p++) begin : g_link
    snf_top_link u_link (
      .core_clk       (core_clk),
      .rst_n          (core_rst_n),
      .tick_start     (tick_start),
      .mask_en        (mask_en),
      .track_en       (track_en),
      .avg_shift      (avg_shift),
      .mark_thr       (mark_thr),
      .confirm        (confirm),
      .cfg_mask_en    (cfg_mask_en[p]),
      .cfg_track_en   (cfg_track_en[p]),
      .cfg_avg_shift  (cfg_avg_shift[p]),
      .cfg_mark_thr   (cfg_mark_thr[p]),
      .cfg_confirm    (cfg_confirm[p]),
      .stat_blk_drops (stat_blk_drops[p]),
      .blk_drops      (blk_drops[8*p +: 8])
    );
  end

  snf_part u_part0 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid[0]),
    .in_data        (in_data[127:0]),
    .in_flag        (flag[7:0]),
    .cfg_phase      (2'd0),
    .cfg_mask_en    (cfg_mask_en[0]),
    .cfg_track_en   (cfg_track_en[0]),
    .cfg_avg_shift  (cfg_avg_shift[0]),
    .cfg_mark_thr   (cfg_mark_thr[0]),
    .cfg_confirm    (cfg_confirm[0]),
    .stat_blk_drops (stat_blk_drops[0]),
    .blk_valid      (blk_valid[0]),
    .blk_grant      (blk_grant[0]),
    .blk_last       (blk_last[0]),
    .blk_data       (blk_data[63:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  snf_part u_part1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid[1]),
    .in_data        (in_data[255:128]),
    .in_flag        (flag[15:8]),
    .cfg_phase      (2'd1),
    .cfg_mask_en    (cfg_mask_en[1]),
    .cfg_track_en   (cfg_track_en[1]),
    .cfg_avg_shift  (cfg_avg_shift[1]),
    .cfg_mark_thr   (cfg_mark_thr[1]),
    .cfg_confirm    (cfg_confirm[1]),
    .stat_blk_drops (stat_blk_drops[1]),
    .blk_valid      (blk_valid[1]),
    .blk_grant      (blk_grant[1]),
    .blk_last       (blk_last[1]),
    .blk_data       (blk_data[127:64]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  snf_part u_part2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid[2]),
    .in_data        (in_data[383:256]),
    .in_flag        (flag[23:16]),
    .cfg_phase      (2'd2),
    .cfg_mask_en    (cfg_mask_en[2]),
    .cfg_track_en   (cfg_track_en[2]),
    .cfg_avg_shift  (cfg_avg_shift[2]),
    .cfg_mark_thr   (cfg_mark_thr[2]),
    .cfg_confirm    (cfg_confirm[2]),
    .stat_blk_drops (stat_blk_drops[2]),
    .blk_valid      (blk_valid[2]),
    .blk_grant      (blk_grant[2]),
    .blk_last       (blk_last[2]),
    .blk_data       (blk_data[191:128]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  snf_part u_part3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid[3]),
    .in_data        (in_data[511:384]),
    .in_flag        (flag[31:24]),
    .cfg_phase      (2'd3),
    .cfg_mask_en    (cfg_mask_en[3]),
    .cfg_track_en   (cfg_track_en[3]),
    .cfg_avg_shift  (cfg_avg_shift[3]),
    .cfg_mark_thr   (cfg_mark_thr[3]),
    .cfg_confirm    (cfg_confirm[3]),
    .stat_blk_drops (stat_blk_drops[3]),
    .blk_valid      (blk_valid[3]),
    .blk_grant      (blk_grant[3]),
    .blk_last       (blk_last[3]),
    .blk_data       (blk_data[255:192]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Top chains are stitched at scan insertion
  assign scan_out[3:0] = 4'b0000;

  // ==========================================================================
  // Merge and output buffer
  // ==========================================================================

  logic        slot_available;
  logic        slot_reserve;
  logic        buffer_write_valid;
  logic        buffer_write_last;
  logic [2:0]  buffer_write_slot;
  logic [7:0]  buffer_write_addr;
  logic [63:0] buffer_write_data;
  logic        block_sent;

  snf_merge u_merge (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .blk_valid      (blk_valid),
    .blk_last       (blk_last),
    .blk_data       (blk_data),
    .blk_grant      (blk_grant),
    .slot_available (slot_available),
    .slot_reserve   (slot_reserve),
    .write_valid    (buffer_write_valid),
    .write_last     (buffer_write_last),
    .write_slot     (buffer_write_slot),
    .write_addr     (buffer_write_addr),
    .write_data     (buffer_write_data),
    .block_sent     (block_sent),
    .blocks         (blocks)
  );

  snf_outbuf u_outbuf (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .valid_rst_n    (valid_rst_n),
    .slot_reserve   (slot_reserve),
    .slot_available (slot_available),
    .write_valid    (buffer_write_valid),
    .write_last     (buffer_write_last),
    .write_slot     (buffer_write_slot),
    .write_addr     (buffer_write_addr),
    .write_data     (buffer_write_data),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .block_sent     (block_sent)
  );

endmodule
