// ============================================================================
// snf_regs.sv : register file, configuration and status read
// ============================================================================

module snf_regs
  import snf_pkg::*;
(
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         write_enable,
  input  logic [9:0]   write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strb,
  input  logic         read_take,
  input  logic [9:0]   read_addr,
  output logic [31:0]  read_data,
  output logic         mask_en,
  output logic         track_en,
  output logic [15:0]  thr_hi,
  output logic [15:0]  thr_lo,
  output logic [3:0]   leak_shift,
  output logic [4:0]   median_min,
  output logic [2:0]   avg_shift,
  output logic [9:0]   mark_thr,
  output logic [2:0]   confirm,
  output logic [383:0] pedestal,
  output logic [511:0] beta,
  output logic [31:0]  wire_toggle,
  input  logic [15:0]  tick_drops,
  input  logic [31:0]  blk_drops,
  input  logic [15:0]  blocks,
  input  logic [15:0]  median_a,
  input  logic [15:0]  median_b
);

  // --------------------------------------------------------------------------
  // Register views and byte merge
  // --------------------------------------------------------------------------

  logic [31:0] ctrl_word;
  logic [31:0] thresh_word;
  logic [31:0] fe_ctrl_word;
  logic [31:0] track_word;
  logic [31:0] byte_mask;
  logic [31:0] wire_word [32];

  assign ctrl_word    = {30'd0, track_en, mask_en};
  assign thresh_word  = {thr_lo, thr_hi};
  assign fe_ctrl_word = {19'd0, median_min, 4'd0, leak_shift};
  assign track_word   = {9'd0, confirm, 2'd0, mark_thr, 5'd0, avg_shift};

  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}},
                      {8{write_strb[1]}}, {8{write_strb[0]}}};

  // The write data and strobes are passed in, so that an event-driven
  // simulator evaluates each merge again when they change.
  function automatic logic [31:0] merge(input logic [31:0] old_word,
                                        input logic [31:0] new_word,
                                        input logic [31:0] mask);
    return (old_word & ~mask) | (new_word & mask);
  endfunction

  // --------------------------------------------------------------------------
  // Writes, clocked only when a write is performed
  // --------------------------------------------------------------------------

  // The control registers and each partition's eight wire registers have a
  // gate of their own. Each gated clock then reaches only registers that lie
  // together: the wire registers stand by the front-end slice that they
  // configure, and a single gate for all would drive a tree along the whole
  // south strip.
  logic             regs_clk;
  logic [PARTS-1:0] wire_clk;
  logic             wire_write;

  assign wire_write = write_addr[9:5] == REG_WIRE_BASE[11:7];

  // The gates are also opened in reset, because a two-state simulator may
  // never see the reset fall and then clears only at a clock edge.
  snf_clkgate u_clkgate (
    .clk         (axi_clk),
    .enable      ((write_enable & ~wire_write) | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (regs_clk)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    snf_clkgate u_clkgate (
      .clk         (axi_clk),
      .enable      ((write_enable & wire_write & (write_addr[4:3] == 2'(p))) | ~rst_n),
      .test_enable (scan_mode),
      .gated_clk   (wire_clk[p])
    );
  end

  logic [31:0] ctrl_next;
  logic [31:0] thresh_next;
  logic [31:0] fe_ctrl_next;
  logic [31:0] track_next;

  assign ctrl_next    = merge(ctrl_word, write_data, byte_mask);
  assign thresh_next  = merge(thresh_word, write_data, byte_mask);
  assign fe_ctrl_next = merge(fe_ctrl_word, write_data, byte_mask);
  assign track_next   = merge(track_word, write_data, byte_mask);

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_en    <= 1'b1;
      track_en   <= 1'b1;
      thr_hi     <= 16'd60;
      thr_lo     <= 16'd30;
      leak_shift <= 4'd12;
      median_min <= 5'd4;
      avg_shift  <= 3'd3;
      mark_thr   <= 10'd192;
      confirm    <= 3'd3;
    end else begin
      if (write_addr == REG_CTRL[11:2]) begin
        mask_en  <= ctrl_next[0];
        track_en <= ctrl_next[1];
      end
      if (write_addr == REG_THRESH[11:2]) begin
        thr_hi <= thresh_next[15:0];
        thr_lo <= thresh_next[31:16];
      end
      if (write_addr == REG_FE_CTRL[11:2]) begin
        leak_shift <= fe_ctrl_next[3:0];
        median_min <= fe_ctrl_next[12:8];
      end
      if (write_addr == REG_TRACK[11:2]) begin
        avg_shift <= track_next[2:0];
        mark_thr  <= track_next[17:8];
        confirm   <= track_next[22:20];
      end
    end
  end

  // Wire registers. Each write with any strobe set flips the wire's toggle,
  // which tells the front end to clear the wire's restoration state.
  for (genvar w = 0; w < WIRES; w++) begin : g_wire
    logic [11:0] pedestal_q;
    logic [15:0] beta_q;
    logic        toggle_q;
    logic        selected;
    logic [31:0] wire_next;

    assign selected     = (write_addr == REG_WIRE_BASE[11:2] + 10'(w));
    assign wire_word[w] = {beta_q, 4'd0, pedestal_q};
    assign wire_next    = merge(wire_word[w], write_data, byte_mask);

    always_ff @(posedge wire_clk[w / PART_WIRES] or negedge rst_n) begin
      if (!rst_n) begin
        pedestal_q <= '0;
        beta_q     <= '0;
        toggle_q   <= 1'b0;
      end else if (selected) begin
        pedestal_q <= wire_next[11:0];
        beta_q     <= wire_next[31:16];
        toggle_q   <= toggle_q ^ (|write_strb);
      end
    end

    assign pedestal[12*w +: 12] = pedestal_q;
    assign beta[16*w +: 16]     = beta_q;
    assign wire_toggle[w]       = toggle_q;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // The read takes two AXI cycles. At the address handshake each partition's
  // wire registers give one word and the other registers one more, each zero
  // unless the address is theirs; the slave takes their OR at the next edge.
  // Each word is chosen among registers that lie together, and only the OR
  // crosses the south strip, with a whole AXI period for it.
  //
  // Status inputs come from core_clk flops and are read without
  // synchronizers, because axi_clk is core_clk divided by two and
  // edge-aligned.
  logic [31:0] part_word [PARTS];
  logic [31:0] misc_word;

  for (genvar p = 0; p < PARTS; p++) begin : g_part_read
    always_ff @(posedge axi_clk) begin
      if (read_take) begin
        if (read_addr[9:3] == {REG_WIRE_BASE[11:7], 2'(p)}) begin
          part_word[p] <= wire_word[PART_WIRES * p + int'(read_addr[2:0])];
        end else begin
          part_word[p] <= '0;
        end
      end
    end
  end

  // Status reads return 0 while the core is in reset. The counters' own
  // clear may then take up to the reset's four cycles to arrive, which the
  // clear-arc constraints allow.
  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      case (read_addr)
        REG_ID[11:2]:        misc_word <= ID_VALUE;
        REG_CTRL[11:2]:      misc_word <= ctrl_word;
        REG_THRESH[11:2]:    misc_word <= thresh_word;
        REG_FE_CTRL[11:2]:   misc_word <= fe_ctrl_word;
        REG_TRACK[11:2]:     misc_word <= track_word;
        REG_TICK_DROP[11:2]: misc_word <= core_rst_n ? {16'd0, tick_drops} : '0;
        REG_BLK_DROP[11:2]:  misc_word <= core_rst_n ? blk_drops : '0;
        REG_BLOCKS[11:2]:    misc_word <= core_rst_n ? {16'd0, blocks} : '0;
        REG_MEDIAN[11:2]:    misc_word <= core_rst_n ? {median_b, median_a} : '0;
        default:             misc_word <= '0;
      endcase
    end
  end

  always_comb begin
    read_data = misc_word;
    for (int p = 0; p < PARTS; p++) begin
      read_data = read_data | part_word[p];
    end
  end

endmodule
