// ============================================================================
// snf_top_link.sv : south-edge configuration and status registers
// ============================================================================

module snf_top_link (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       tick_start,
  input  logic       mask_en,
  input  logic       track_en,
  input  logic [2:0] avg_shift,
  input  logic [9:0] mark_thr,
  input  logic [2:0] confirm,
  output logic       cfg_mask_en,
  output logic       cfg_track_en,
  output logic [2:0] cfg_avg_shift,
  output logic [9:0] cfg_mark_thr,
  output logic [2:0] cfg_confirm,
  input  logic [7:0] stat_blk_drops,
  output logic [7:0] blk_drops
);

  // Status
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_drops     <= '0;
    end else begin
      blk_drops     <= stat_blk_drops;
    end
  end

  // The partitions sample their configuration some 30 cycles after the
  // tick's adc_valid. Taking it here at the tick start gives them the same
  // registers that the front end used for that tick.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mask_en   <= 1'b1;
      cfg_track_en  <= 1'b1;
      cfg_avg_shift <= 3'd3;
      cfg_mark_thr  <= 10'd192;
      cfg_confirm   <= 3'd3;
    end else if (tick_start) begin
      cfg_mask_en   <= mask_en;
      cfg_track_en  <= track_en;
      cfg_avg_shift <= avg_shift;
      cfg_mark_thr  <= mark_thr;
      cfg_confirm   <= confirm;
    end
  end

endmodule
