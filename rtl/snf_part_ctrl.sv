// ============================================================================
// snf_part_ctrl.sv : partition schedule and block formation
// ============================================================================

module snf_part_ctrl
  import snf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid_q,
  input  logic [127:0]          in_data_q,
  input  logic [7:0]            in_flag_q,
  input  logic [1:0]            cfg_phase_q,
  input  logic                  cfg_mask_en_q,
  input  logic                  cfg_track_en_q,
  input  logic [2:0]            cfg_avg_shift_q,
  input  logic [9:0]            cfg_mark_thr_q,
  input  logic [2:0]            cfg_confirm_q,

  output logic                  sweep,
  output logic [8:0]            sweep_addr,

  output logic                  tick,
  output logic [7:0]            tick_count,

  output logic                  fwd_read,
  output logic [2:0]            fwd_wire,
  output logic [5:0]            fwd_word,
  output logic [3:0]            fwd_scale,
  output logic                  fwd_region,

  output logic                  inv_read,
  output logic [FFT_STAGES-1:0] inv_index,
  output logic                  inv_half,
  output logic                  inv_live,

  output logic                  pass_start,
  output logic                  pass_first,
  output logic [2:0]            pass_wire,
  output logic                  pass_flag,
  output logic [3:0]            pass_scale,
  output logic                  pass_region,
  output logic                  pass_half,
  output logic                  pass_mask_en,
  output logic                  pass_track_en,
  output logic [2:0]            pass_avg_shift,
  output logic [9:0]            pass_mark_thr,
  output logic [2:0]            pass_confirm,

  output logic                  fill_start,
  output logic                  hdr_load,
  output logic [2:0]            hdr_wire,
  output logic                  hdr_flag,
  output logic [15:0]           hdr_sequence,
  output logic [3:0]            hdr_scale,
  output logic [3:0]            hdr_first_scale
);

  // ==========================================================================
  // Slot schedule, in cycles after the final tick of a block
  // ==========================================================================

  // At 128 points a wire's slot runs two half blocks as the frames F_a,
  // I_a, F_b and I_b, where the inverse frames belong to the wire's previous
  // slot. Every event lies before cycle 656, the shortest slot.
  localparam int HALVES          = (FFT_LEN == 128) ? 2 : 1;
  localparam int PASS_CYCLES     = FFT_LEN + 24;

  localparam int READ_START      = 3;
  localparam int FWD_FIRST       = READ_START + 5;
  localparam int INV_FIRST       = FWD_FIRST + FFT_LEN;
  localparam int INV_READ        = INV_FIRST - 3;
  localparam int PASS_START      = INV_FIRST + FFT_LEN;

  // I_b waits 28 cycles after F_b, until the first tracker pass has made
  // its last mask write on port B of the reorder memory.
  localparam int READ_SECOND     = PASS_START - 5;
  localparam int INV_SECOND      = PASS_START + PASS_CYCLES + 4;
  localparam int INV_READ_SECOND = INV_SECOND - 3;
  localparam int PASS_SECOND     = INV_SECOND + FFT_LEN;

  localparam int SLOT_END        = (HALVES == 2) ? PASS_SECOND : PASS_START;
  localparam int SLOT_W          = $clog2(SLOT_END + 1);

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
  assign block_end = hop_end && (warm || tick_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      warm       <= 1'b0;
    end else if (tick) begin
      tick_count <= tick_count + 8'd1;
      if (tick_count == 8'd255)
        warm <= 1'b1;
    end
  end

  // ==========================================================================
  // Peaks and flags of each stretch
  // ==========================================================================

  // A stretch is 128 ticks at 256 points and 64 ticks at 128, where the
  // final tick of wire i also ends the first half block of wire i+4 mod 8.
  logic [15:0]           hop_peak  [PART_WIRES];
  logic [15:0]           last_peak [PART_WIRES];
  logic [PART_WIRES-1:0] hop_flag;
  logic [PART_WIRES-1:0] last_flag;
  logic                  rotate;
  logic                  rotate_late;
  logic                  form;
  logic                  form_scale;
  logic [2:0]            rotate_wire;
  logic [2:0]            partner_wire;
  logic [1:0]            partner_slot;
  logic [15:0]           block_peak;
  logic [15:0]           partner_peak;
  logic                  partner_flag;

  assign partner_wire = rotate_wire ^ 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate      <= 1'b0;
      rotate_late <= 1'b0;
      form        <= 1'b0;
      form_scale  <= 1'b0;
      rotate_wire <= '0;
    end else begin
      rotate      <= hop_end;
      rotate_late <= rotate;
      form        <= block_end;
      form_scale  <= form;
      rotate_wire <= tick_wire;
    end
  end

  for (genvar i = 0; i < PART_WIRES; i++) begin : g_hop
    logic signed [15:0] sample;
    logic        [15:0] magnitude;
    logic               rotate_here;

    assign sample    = in_data_q[16*i +: 16];
    assign magnitude = sample[15] ? 16'(-sample) : sample;

    if (HALVES == 2) begin : g_quarter
      assign rotate_here = rotate && rotate_wire[1:0] == 2'(i);
    end else begin : g_hop_only
      assign rotate_here = rotate && rotate_wire == 3'(i);
    end

    // Running peak, then the stretch ends one cycle after its final tick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_peak[i]  <= '0;
        last_peak[i] <= '0;
        hop_flag[i]  <= 1'b0;
        last_flag[i] <= 1'b0;
      end else if (rotate_here) begin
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
    if (rotate) begin
      block_peak   <= (last_peak[rotate_wire] > hop_peak[rotate_wire]) ?
                      last_peak[rotate_wire] : hop_peak[rotate_wire];
      partner_peak <= (last_peak[partner_wire] > hop_peak[partner_wire]) ?
                      last_peak[partner_wire] : hop_peak[partner_wire];
      partner_flag <= last_flag[partner_wire] | hop_flag[partner_wire];
      partner_slot <= rotate_wire[1:0];
    end
  end

  // Scale h: largest shift that keeps the peak within 16383
  function automatic logic [3:0] scale_of(input logic [15:0] peak);
    scale_of = 4'd15;
    for (int b = 0; b < 16; b++)
      if (peak[b])
        scale_of = (b >= 13) ? 4'd0 : 4'(13 - b);
  endfunction

  // ==========================================================================
  // First half blocks, held until their wire's final tick
  // ==========================================================================

  // Wires i and i+4 share an entry: wire i reads it at its final tick, and
  // wire i+4 writes its new first half into it one cycle later.
  logic [3:0] early_scale [4];
  logic [3:0] early_flag;

  if (HALVES == 2) begin : g_early
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < 4; s++)
          early_scale[s] <= '0;
        early_flag <= '0;
      end else if (rotate_late) begin
        early_scale[partner_slot] <= scale_of(partner_peak);
        early_flag[partner_slot]  <= partner_flag;
      end
    end
  end else begin : g_no_early
    for (genvar s = 0; s < 4; s++) begin : g_entry
      assign early_scale[s] = '0;
    end
    assign early_flag = '0;
  end

  // ==========================================================================
  // Block descriptors
  // ==========================================================================

  logic [15:0] block_count [PART_WIRES];
  logic        fwd_live;
  logic        fwd_flag;
  logic        fwd_first_flag;
  logic [3:0]  fwd_own_scale;
  logic [3:0]  fwd_first_scale;
  logic [5:0]  fwd_base;
  logic [15:0] fwd_sequence;
  logic        fwd_mask_en;
  logic        fwd_track_en;
  logic [2:0]  fwd_avg_shift;
  logic [9:0]  fwd_mark_thr;
  logic [2:0]  fwd_confirm;
  logic [2:0]  inv_wire;
  logic        inv_flag;
  logic [3:0]  inv_scale;
  logic [3:0]  inv_first_scale;
  logic [15:0] inv_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PART_WIRES; i++)
        block_count[i] <= '0;
      fwd_live        <= 1'b0;
      fwd_wire        <= '0;
      fwd_base        <= '0;
      fwd_region      <= 1'b0;
      fwd_sequence    <= '0;
      fwd_flag        <= 1'b0;
      fwd_first_flag  <= 1'b0;
      fwd_own_scale   <= '0;
      fwd_first_scale <= '0;
      fwd_mask_en     <= 1'b0;
      fwd_track_en    <= 1'b0;
      fwd_avg_shift   <= '0;
      fwd_mark_thr    <= '0;
      fwd_confirm     <= '0;
      inv_live        <= 1'b0;
      inv_wire        <= '0;
      inv_flag        <= 1'b0;
      inv_scale       <= '0;
      inv_first_scale <= '0;
      inv_sequence    <= '0;
    end else begin
      // New block: the previous one moves on to its inverse frames
      if (block_end) begin
        inv_live        <= fwd_live;
        inv_wire        <= fwd_wire;
        inv_flag        <= fwd_flag | fwd_first_flag;
        inv_scale       <= fwd_own_scale;
        inv_first_scale <= fwd_first_scale;
        inv_sequence    <= fwd_sequence;
        fwd_live        <= 1'b1;
        fwd_wire        <= tick_wire;
        fwd_base        <= tick_count[7:2] + ((HALVES == 2) ? 6'd17 : 6'd1);
        fwd_region      <= ~fwd_region;
        fwd_sequence    <= block_count[tick_wire];
        fwd_mask_en     <= cfg_mask_en_q;
        fwd_track_en    <= cfg_track_en_q;
        fwd_avg_shift   <= cfg_avg_shift_q;
        fwd_mark_thr    <= cfg_mark_thr_q;
        fwd_confirm     <= cfg_confirm_q;
        block_count[tick_wire] <= block_count[tick_wire] + 16'd1;
      end

      if (form) begin
        fwd_flag        <= last_flag[rotate_wire] | hop_flag[rotate_wire];
        fwd_first_flag  <= early_flag[rotate_wire[1:0]];
        fwd_first_scale <= early_scale[rotate_wire[1:0]];
      end

      if (form_scale)
        fwd_own_scale <= scale_of(block_peak);
    end
  end

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [SLOT_W-1:0] slot_count;
  logic              slot_run;
  logic              slot_start;
  logic              inv_start;
  logic              read_second;
  logic              pass_second;
  logic              inv_first_on;
  logic              inv_second_on;
  logic              second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_run   <= 1'b0;
    end else if (block_end) begin
      slot_count <= SLOT_W'(1);
      slot_run   <= 1'b1;
    end else if (slot_run) begin
      slot_count <= slot_count + SLOT_W'(1);
      if (slot_count == SLOT_W'(SLOT_END))
        slot_run <= 1'b0;
    end
  end

  assign slot_start    = slot_run && slot_count == SLOT_W'(1);
  assign inv_start     = slot_run && slot_count == SLOT_W'(INV_FIRST);
  assign pass_first    = slot_run && slot_count == SLOT_W'(PASS_START);
  assign inv_first_on  = slot_run && slot_count >= SLOT_W'(INV_READ)
                                  && slot_count <  SLOT_W'(INV_READ + FFT_LEN);

  if (HALVES == 2) begin : g_second
    assign read_second   = slot_run && slot_count == SLOT_W'(READ_SECOND);
    assign pass_second   = slot_run && slot_count == SLOT_W'(PASS_SECOND);
    assign inv_second_on = slot_run && slot_count >= SLOT_W'(INV_READ_SECOND)
                                    && slot_count <  SLOT_W'(INV_READ_SECOND + FFT_LEN);

    // Half being read from the overlap buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_half <= 1'b0;
      else if (read_second)
        second_half <= 1'b1;
      else if (slot_start)
        second_half <= 1'b0;
    end

    assign fill_start = read_second;
    assign fwd_scale  = second_half ? fwd_own_scale : fwd_first_scale;
  end else begin : g_single
    assign read_second   = 1'b0;
    assign pass_second   = 1'b0;
    assign inv_second_on = 1'b0;
    assign second_half   = 1'b0;
    assign fill_start    = slot_start;
    assign fwd_scale     = fwd_own_scale;
  end

  assign fwd_read   = (slot_run && slot_count == SLOT_W'(READ_START)) || read_second;
  assign fwd_word   = read_second ? fwd_base + 6'(FFT_LEN / 8) : fwd_base;
  assign inv_read   = inv_first_on || inv_second_on;
  assign inv_half   = inv_second_on;
  assign inv_index  = inv_second_on ? FFT_STAGES'(slot_count - SLOT_W'(INV_READ_SECOND))
                                    : FFT_STAGES'(slot_count - SLOT_W'(INV_READ));
  assign pass_start = pass_first || pass_second;

  // ==========================================================================
  // Pass descriptor
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_wire      <= '0;
      pass_flag      <= 1'b0;
      pass_scale     <= '0;
      pass_region    <= 1'b0;
      pass_half      <= 1'b0;
      pass_mask_en   <= 1'b0;
      pass_track_en  <= 1'b0;
      pass_avg_shift <= '0;
      pass_mark_thr  <= '0;
      pass_confirm   <= '0;
    end else if (pass_start) begin
      pass_wire      <= fwd_wire;
      pass_flag      <= (HALVES == 2 && pass_first) ? fwd_first_flag : fwd_flag;
      pass_scale     <= (HALVES == 2 && pass_first) ? fwd_first_scale : fwd_own_scale;
      pass_region    <= fwd_region;
      pass_half      <= pass_second;
      pass_mask_en   <= fwd_mask_en;
      pass_track_en  <= fwd_track_en;
      pass_avg_shift <= fwd_avg_shift;
      pass_mark_thr  <= fwd_mark_thr;
      pass_confirm   <= fwd_confirm;
    end
  end

  // ==========================================================================
  // Block header, handed over at the first inverse frame
  // ==========================================================================

  assign hdr_load        = inv_start && inv_live;
  assign hdr_wire        = inv_wire;
  assign hdr_flag        = inv_flag;
  assign hdr_sequence    = inv_sequence;
  assign hdr_scale       = inv_scale;
  assign hdr_first_scale = inv_first_scale;

endmodule
