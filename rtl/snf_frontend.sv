// ============================================================================
// snf_frontend.sv : front-end slice, restoration and flags of eight wires
// ============================================================================

module snf_frontend (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                tick_start,
  input  logic [95:0]         sample,
  input  logic [95:0]         pedestal,
  input  logic [127:0]        beta,
  input  logic [7:0]          wire_toggle,
  input  logic                regs_rst_n,
  input  logic [15:0]         thr_hi,
  input  logic [15:0]         thr_lo,
  input  logic [3:0]          leak_shift,
  output logic                y_valid,
  output logic [2:0]          y_index,
  output logic signed [15:0]  y,
  output logic                y_last,
  output logic [7:0]          flag
);

  // --------------------------------------------------------------------------
  // Configuration taken at the tick
  // --------------------------------------------------------------------------

  logic         snap_clk;
  logic [95:0]  pedestal_q;
  logic [127:0] beta_q;
  logic [15:0]  thr_hi_q;
  logic [15:0]  thr_lo_q;
  logic [3:0]   leak_q;
  logic [7:0]   toggle_prev;
  logic [7:0]   toggle_change;
  logic [7:0]   wire_written;
  logic [7:0]   clear_q;
  logic         regs_reset_seen;
  logic         regs_clear;

  // Gates over reset flops are also opened in reset, because a two-state
  // simulator may never see the reset fall and then clears only at a clock
  // edge.
  snf_clkgate u_snap_clkgate (
    .clk         (core_clk),
    .enable      (tick_start | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    pedestal_q <= pedestal;
    beta_q     <= beta;
    thr_hi_q   <= thr_hi;
    thr_lo_q   <= thr_lo;
    leak_q     <= leak_shift;
  end

  // A write to WIRE[w] flips wire_toggle[w] in the register file. Every flip
  // is caught here as it happens, because two writes between ticks would
  // otherwise cancel. The restoration state is cleared at the first tick
  // after a write, and at every tick that sees a register file reset.
  assign toggle_change = wire_toggle ^ toggle_prev;
  assign regs_clear    = regs_reset_seen | ~regs_rst_n;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_prev     <= '0;
      wire_written    <= '0;
      regs_reset_seen <= 1'b0;
    end else begin
      toggle_prev     <= wire_toggle;
      wire_written    <= tick_start ? 8'd0 : (wire_written | toggle_change);
      regs_reset_seen <= tick_start ? 1'b0 : (regs_reset_seen | ~regs_rst_n);
    end
  end

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= wire_written | toggle_change | {8{regs_clear}};
    end
  end

  // --------------------------------------------------------------------------
  // Wire sequence
  // --------------------------------------------------------------------------

  // The wire is selected by a one-hot register, because a binary index would
  // fan out to some 600 mux inputs across the slice.
  logic       issue_valid;
  logic [2:0] issue_index;
  logic [7:0] issue_select;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_index  <= '0;
      issue_select <= '0;
    end else begin
      issue_valid  <= tick_start | (issue_valid & (issue_index != 3'd7));
      issue_index  <= tick_start ? 3'd0 : issue_index + 3'(issue_valid);
      issue_select <= tick_start ? 8'd1 : {issue_select[6:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Per-wire state
  // --------------------------------------------------------------------------

  logic                      s3_valid;
  logic [2:0]                s3_index;
  logic                      s3_flag_next;
  logic signed [35:0]        s3_u_next;
  logic [8*36-1:0]           u_all;

  for (genvar w = 0; w < 8; w++) begin : g_wire
    logic               wire_clk;
    logic signed [35:0] u_state;
    logic               flag_state;

    snf_clkgate u_clkgate (
      .clk         (core_clk),
      .enable      ((s3_valid & (s3_index == 3'(w))) | ~rst_n),
      .test_enable (scan_mode),
      .gated_clk   (wire_clk)
    );

    always_ff @(posedge wire_clk or negedge rst_n) begin
      if (!rst_n) begin
        u_state    <= '0;
        flag_state <= 1'b0;
      end else begin
        u_state    <= s3_u_next;
        flag_state <= s3_flag_next;
      end
    end

    assign u_all[36*w +: 36] = u_state;
    assign flag[w]           = flag_state;
  end

  // --------------------------------------------------------------------------
  // Stage 0: select the wire, d = a - P
  // --------------------------------------------------------------------------

  logic [11:0]        s0_sample;
  logic [11:0]        s0_pedestal;
  logic [15:0]        s0_beta;
  logic signed [35:0] s0_u;
  logic               s0_flag;

  always_comb begin
    s0_sample   = '0;
    s0_pedestal = '0;
    s0_beta     = '0;
    s0_u        = '0;
    s0_flag     = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (issue_select[w]) begin
        s0_sample   = s0_sample | sample[12*w +: 12];
        s0_pedestal = s0_pedestal | pedestal_q[12*w +: 12];
        s0_beta     = s0_beta | beta_q[16*w +: 16];
        s0_u        = s0_u | (clear_q[w] ? 36'sd0 : u_all[36*w +: 36]);
        s0_flag     = s0_flag | flag[w];
      end
    end
  end

  logic                      s1_valid;
  logic [2:0]                s1_index;
  logic signed [12:0]        s1_d;
  logic signed [35:0]        s1_u;
  logic [15:0]               s1_beta;
  logic                      s1_flag;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_index <= issue_index;
    s1_d     <= signed'({1'b0, s0_sample}) - signed'({1'b0, s0_pedestal});
    s1_u     <= s0_u;
    s1_beta  <= s0_beta;
    s1_flag  <= s0_flag;
  end

  // --------------------------------------------------------------------------
  // Stage 1: y, leak, partial products of beta x d
  // --------------------------------------------------------------------------

  logic signed [16:0] s1_rounded;
  logic signed [17:0] s1_sum;
  logic signed [15:0] s1_y;
  logic signed [35:0] s1_leak;
  logic signed [17:0] s1_pp [4];

  // (U + 2^19) >>> 20 is the upper 16 bits plus the rounding bit
  assign s1_rounded = 17'(signed'(s1_u[35:20])) + 17'(signed'({1'b0, s1_u[19]}));
  assign s1_sum     = 18'(s1_d) + 18'(s1_rounded);
  assign s1_y       = (s1_sum[17:15] == 3'b000 || s1_sum[17:15] == 3'b111)
                    ? s1_sum[15:0]
                    : {s1_sum[17], {15{~s1_sum[17]}}};
  assign s1_leak    = s1_u >>> leak_q;

  // beta x d as four 4-bit slices of beta, so that each product stays short
  // on the wires of the south strip
  for (genvar slice = 0; slice < 4; slice++) begin : g_pp
    assign s1_pp[slice] = 18'(signed'({1'b0, s1_beta[4*slice +: 4]}) * s1_d);
  end

  logic                      s2_valid;
  logic [2:0]                s2_index;
  logic signed [15:0]        s2_y;
  logic                      s2_flag;
  logic signed [35:0]        s2_u;
  logic signed [35:0]        s2_leak;
  logic signed [17:0]        s2_pp [4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_index <= s1_index;
    s2_y     <= s1_y;
    s2_flag  <= s1_flag;
    s2_u     <= s1_u;
    s2_leak  <= s1_leak;
    s2_pp    <= s1_pp;
  end

  // --------------------------------------------------------------------------
  // Stage 2: leaked U, product, magnitude
  // --------------------------------------------------------------------------

  logic signed [35:0]        s3_u_leaked;
  logic signed [29:0]        s3_product;
  logic signed [15:0]        s3_y;
  logic                      s3_flag;
  logic [16:0]               s3_magnitude;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_index     <= s2_index;
    s3_y         <= s2_y;
    s3_flag      <= s2_flag;
    s3_u_leaked  <= s2_u - s2_leak;
    s3_product   <= (30'(s2_pp[3]) <<< 12) + (30'(s2_pp[2]) <<< 8)
                  + (30'(s2_pp[1]) <<< 4) + 30'(s2_pp[0]);
    s3_magnitude <= s2_y[15] ? 17'd0 - 17'(s2_y) : 17'(s2_y);
  end

  // --------------------------------------------------------------------------
  // Stage 3: new U and flag
  // --------------------------------------------------------------------------

  logic signed [37:0] s3_u_sum;

  assign s3_flag_next = s3_flag ? (s3_magnitude >= {1'b0, thr_lo_q})
                                : (s3_magnitude >= {1'b0, thr_hi_q});

  assign s3_u_sum  = 38'(s3_u_leaked) + 38'(s3_product);
  assign s3_u_next = (s3_u_sum[37:35] == 3'b000 || s3_u_sum[37:35] == 3'b111)
                   ? s3_u_sum[35:0]
                   : {s3_u_sum[37], {35{~s3_u_sum[37]}}};

  // To the median unit
  assign y_valid = s3_valid;
  assign y_index = s3_index;
  assign y       = s3_y;
  assign y_last  = s3_valid & (s3_index == 3'd7);

endmodule
