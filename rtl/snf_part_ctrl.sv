// ============================================================================
// snf_part_ctrl.sv : partition schedule, block formation and status
// ============================================================================

module snf_part_ctrl
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid_q,
  input  logic [127:0] in_data_q,
  input  logic [7:0]   in_flag_q,
  input  logic [1:0]   cfg_phase_q,
  input  logic         cfg_mask_en_q,
  input  logic         cfg_track_en_q,
  input  logic [2:0]   cfg_avg_shift_q,
  input  logic [9:0]   cfg_mark_thr_q,
  input  logic [2:0]   cfg_confirm_q,

  output logic         sweep,
  output logic [8:0]   sweep_addr,

  output logic         tick,
  output logic [7:0]   tick_count,

  output logic         slot_start,
  output logic         fwd_read,
  output logic [2:0]   fwd_wire,
  output logic [5:0]   fwd_word,
  output logic [3:0]   fwd_scale,
  output logic         fwd_region,

  output logic         inv_read,
  output logic [7:0]   inv_index,
  output logic         inv_live,

  output logic         pass_start,
  output logic [2:0]   pass_wire,
  output logic         pass_flag,
  output logic [3:0]   pass_scale,
  output logic         pass_region,
  output logic         pass_mask_en,
  output logic         pass_track_en,
  output logic [2:0]   pass_avg_shift,
  output logic [9:0]   pass_mark_thr,
  output logic [2:0]   pass_confirm,

  input  logic         slot_free,
  output logic         reserve,
  output logic [2:0]   hdr_wire,
  output logic         hdr_flag,
  output logic         hdr_gap,
  output logic [15:0]  hdr_sequence,
  output logic [3:0]   hdr_scale,

  output logic [7:0]   stat_blk_drops,
  output logic [7:0]   stat_blocks
);

  // ==========================================================================
  // Slot schedule, in cycles after the final tick of a block
  // ==========================================================================

  localparam int READ_START = 3;
  localparam int FWD_FIRST  = READ_START + 5;
  localparam int INV_FIRST  = FWD_FIRST + FFT_LEN;
  localparam int INV_READ   = INV_FIRST - 3;
  localparam int PASS_START = INV_FIRST + FFT_LEN;
  localparam int SLOT_W     = $clog2(PASS_START + 1);

  // ==========================================================================
  // Start-up sweep
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep      <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511)
        sweep <= 1'b0;
    end
  end

  // ==========================================================================
  // Tick count and block ends
  // ==========================================================================

  logic       warm;
  logic       hop_end;
  logic       block_end;
  logic [2:0] tick_wire;

  assign tick      = in_valid_q & ~sweep;
  assign tick_wire = tick_count[6:4];
  assign hop_end   = tick && (tick_count[3:0] == {cfg_phase_q, 2'b11});
  assign block_end = hop_end && (warm || tick_count == 8'(FFT_LEN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      warm       <= 1'b0;
    end else if (tick) begin
      tick_count <= tick_count + 8'd1;
      if (tick_count == 8'(FFT_LEN - 1))
        warm <= 1'b1;
    end
  end

  // ==========================================================================
  // Hop peaks and flags
  // ==========================================================================

  logic [15:0]           hop_peak  [PART_WIRES];
  logic [15:0]           last_peak [PART_WIRES];
  logic [PART_WIRES-1:0] hop_flag;
  logic [PART_WIRES-1:0] last_flag;
  logic                  rotate;
  logic                  form;
  logic                  form_scale;
  logic [2:0]            rotate_wire;
  logic [15:0]           block_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate      <= 1'b0;
      form        <= 1'b0;
      form_scale  <= 1'b0;
      rotate_wire <= '0;
    end else begin
      rotate      <= hop_end;
      form        <= block_end;
      form_scale  <= form;
      rotate_wire <= tick_wire;
    end
  end

  for (genvar i = 0; i < PART_WIRES; i++) begin : g_hop
    logic signed [15:0] sample;
    logic        [15:0] magnitude;

    assign sample    = in_data_q[16*i +: 16];
    assign magnitude = sample[15] ? 16'(-sample) : sample;

    // Running peak, then the hop ends one cycle after its final tick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_peak[i]  <= '0;
        last_peak[i] <= '0;
        hop_flag[i]  <= 1'b0;
        last_flag[i] <= 1'b0;
      end else if (rotate && rotate_wire == 3'(i)) begin
        last_peak[i] <= hop_peak[i];
        last_flag[i] <= hop_flag[i];
        hop_peak[i]  <= '0;
        hop_flag[i]  <= 1'b0;
      end else if (tick) begin
        if (magnitude > hop_peak[i])
          hop_peak[i] <= magnitude;
        hop_flag[i] <= hop_flag[i] | in_flag_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate)
      block_peak <= (last_peak[rotate_wire] > hop_peak[rotate_wire]) ?
                    last_peak[rotate_wire] : hop_peak[rotate_wire];
  end

  // Scale h: largest shift that keeps the peak within 16383
  function automatic logic [3:0] scale_of(input logic [15:0] peak);
    scale_of = 4'd15;
    for (int b = 0; b < 16; b++)
      if (peak[b])
        scale_of = (b >= 13) ? 4'd0 : 4'(13 - b);
  endfunction

  // ==========================================================================
  // Block descriptors
  // ==========================================================================

  logic [15:0] block_count [PART_WIRES];
  logic        fwd_live;
  logic        fwd_flag;
  logic [15:0] fwd_sequence;
  logic        fwd_mask_en;
  logic        fwd_track_en;
  logic [2:0]  fwd_avg_shift;
  logic [9:0]  fwd_mark_thr;
  logic [2:0]  fwd_confirm;
  logic [2:0]  inv_wire;
  logic        inv_flag;
  logic [3:0]  inv_scale;
  logic [15:0] inv_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PART_WIRES; i++)
        block_count[i] <= '0;
      fwd_live      <= 1'b0;
      fwd_wire      <= '0;
      fwd_word      <= '0;
      fwd_region    <= 1'b0;
      fwd_sequence  <= '0;
      fwd_flag      <= 1'b0;
      fwd_scale     <= '0;
      fwd_mask_en   <= 1'b0;
      fwd_track_en  <= 1'b0;
      fwd_avg_shift <= '0;
      fwd_mark_thr  <= '0;
      fwd_confirm   <= '0;
      inv_live      <= 1'b0;
      inv_wire      <= '0;
      inv_flag      <= 1'b0;
      inv_scale     <= '0;
      inv_sequence  <= '0;
      stat_blocks   <= '0;
    end else begin
      // New block: the previous one moves on to its inverse frame
      if (block_end) begin
        inv_live      <= fwd_live;
        inv_wire      <= fwd_wire;
        inv_flag      <= fwd_flag;
        inv_scale     <= fwd_scale;
        inv_sequence  <= fwd_sequence;
        fwd_live      <= 1'b1;
        fwd_wire      <= tick_wire;
        fwd_word      <= tick_count[7:2] + 6'd1;
        fwd_region    <= ~fwd_region;
        fwd_sequence  <= block_count[tick_wire];
        fwd_mask_en   <= cfg_mask_en_q;
        fwd_track_en  <= cfg_track_en_q;
        fwd_avg_shift <= cfg_avg_shift_q;
        fwd_mark_thr  <= cfg_mark_thr_q;
        fwd_confirm   <= cfg_confirm_q;
        block_count[tick_wire] <= block_count[tick_wire] + 16'd1;
        stat_blocks   <= stat_blocks + 8'd1;
      end

      if (form)
        fwd_flag <= last_flag[rotate_wire] | hop_flag[rotate_wire];

      if (form_scale)
        fwd_scale <= scale_of(block_peak);
    end
  end

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [SLOT_W-1:0] slot_count;
  logic              slot_run;
  logic              inv_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_run   <= 1'b0;
    end else if (block_end) begin
      slot_count <= SLOT_W'(1);
      slot_run   <= 1'b1;
    end else if (slot_run) begin
      slot_count <= slot_count + SLOT_W'(1);
      if (slot_count == SLOT_W'(PASS_START))
        slot_run <= 1'b0;
    end
  end

  assign slot_start = slot_run && slot_count == SLOT_W'(1);
  assign fwd_read   = slot_run && slot_count == SLOT_W'(READ_START);
  assign inv_read   = slot_run && slot_count >= SLOT_W'(INV_READ)
                               && slot_count <  SLOT_W'(INV_READ + FFT_LEN);
  assign inv_index  = 8'(slot_count - SLOT_W'(INV_READ));
  assign inv_start  = slot_run && slot_count == SLOT_W'(INV_FIRST);
  assign pass_start = slot_run && slot_count == SLOT_W'(PASS_START);

  // ==========================================================================
  // Pass descriptor
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_wire      <= '0;
      pass_flag      <= 1'b0;
      pass_scale     <= '0;
      pass_region    <= 1'b0;
      pass_mask_en   <= 1'b0;
      pass_track_en  <= 1'b0;
      pass_avg_shift <= '0;
      pass_mark_thr  <= '0;
      pass_confirm   <= '0;
    end else if (pass_start) begin
      pass_wire      <= fwd_wire;
      pass_flag      <= fwd_flag;
      pass_scale     <= fwd_scale;
      pass_region    <= fwd_region;
      pass_mask_en   <= fwd_mask_en;
      pass_track_en  <= fwd_track_en;
      pass_avg_shift <= fwd_avg_shift;
      pass_mark_thr  <= fwd_mark_thr;
      pass_confirm   <= fwd_confirm;
    end
  end

  // ==========================================================================
  // Output slot reservation, drops and gap bits
  // ==========================================================================

  logic [PART_WIRES-1:0] gap;
  logic                  drop;

  assign reserve      = inv_start && inv_live && slot_free;
  assign drop         = inv_start && inv_live && !slot_free;
  assign hdr_wire     = inv_wire;
  assign hdr_flag     = inv_flag;
  assign hdr_gap      = gap[inv_wire];
  assign hdr_sequence = inv_sequence;
  assign hdr_scale    = inv_scale;

  // Every wire starts with its gap bit set, so its first block reports it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap            <= '1;
      stat_blk_drops <= '0;
    end else begin
      if (reserve)
        gap[inv_wire] <= 1'b0;
      if (drop) begin
        gap[inv_wire] <= 1'b1;
        if (stat_blk_drops != 8'hFF)
          stat_blk_drops <= stat_blk_drops + 8'd1;
      end
    end
  end

endmodule
