// ============================================================================
// snf_tracker.sv : harmonic tracker, average, marks and confirmation
// ============================================================================

module snf_tracker
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         sweep,
  input  logic [8:0]   sweep_addr,

  input  logic         pass_start,
  input  logic [2:0]   pass_wire,
  input  logic         pass_flag,
  input  logic [3:0]   pass_scale,
  input  logic         pass_track_en,
  input  logic [2:0]   pass_avg_shift,
  input  logic [9:0]   pass_mark_thr,

  output logic         bin_read,
  output logic [6:0]   read_bin,
  input  logic [31:0]  bin_rdata,

  output logic         sp_a_en,
  output logic         sp_a_we,
  output logic [8:0]   sp_a_addr,
  output logic [31:0]  sp_a_wdata,
  output logic [31:0]  sp_a_wmask,
  input  logic [31:0]  sp_a_rdata,
  output logic         sp_b_en,
  output logic         sp_b_we,
  output logic [8:0]   sp_b_addr,
  output logic [31:0]  sp_b_wdata,
  output logic [31:0]  sp_b_wmask,

  output logic         mark_valid,
  output logic         mark_set,
  output logic [2:0]   mark_count,
  output logic [12:0]  mark_excess,
  output logic [31:0]  mark_bin
);

  // Bin k is read at pass cycle 2k. Its level is ready at 2k+9, its new
  // average enters the window at 2k+10, and its background, mark and excess
  // are ready at 2k+17, once the average of bin k+2 is in.

  localparam int BINS       = FFT_LEN / 2;
  localparam int PASS_LEN   = 2 * BINS + 24;
  localparam int CENTER     = 15;
  localparam int MARK_READY = 17;

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  logic [8:0]            pass_count;
  logic                  pass_active;
  logic                  step;
  logic [MARK_READY:1]   read_pipe;
  logic [PART_WIRES-1:0] primed;
  logic                  primed_now;
  logic                  update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count  <= '0;
      pass_active <= 1'b0;
      read_pipe   <= '0;
      primed      <= '0;
      primed_now  <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[MARK_READY-1:1], bin_read};
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_count  <= '0;
      end else if (pass_active) begin
        pass_count <= pass_count + 9'd1;
        if (pass_count == 9'(PASS_LEN - 1))
          pass_active <= 1'b0;
      end
      if (pass_active && pass_count == '0) begin
        primed_now <= primed[pass_wire];
        if (update)
          primed[pass_wire] <= 1'b1;
      end
    end
  end

  assign update   = pass_track_en && !pass_flag;
  assign step     = pass_active && !pass_count[0];
  assign bin_read = step && pass_count < 9'(2 * BINS);
  assign read_bin = pass_count[7:1];

  // ==========================================================================
  // Window clock, off while no pass runs
  // ==========================================================================

  logic pass_clk;

  snf_clkgate u_window_gate (
    .clk         (clk),
    .enable      (pass_active),
    .test_enable (scan_mode),
    .gated_clk   (pass_clk)
  );

  // ==========================================================================
  // Bin capture and delay to the mask
  // ==========================================================================

  logic [31:0] bin_delay [8];

  always_ff @(posedge pass_clk) begin
    if (step) begin
      bin_delay[0] <= bin_rdata;
      for (int i = 1; i < 8; i++)
        bin_delay[i] <= bin_delay[i-1];
    end
  end

  assign mark_bin = bin_delay[7];

  // ==========================================================================
  // Log power
  // ==========================================================================

  logic [11:0] level;
  logic [15:0] square_part;

  // Real part straight from the read data, imaginary part one cycle later
  always_ff @(posedge pass_clk) begin
    square_part <= pass_count[0] ? bin_delay[0][31:16] : bin_rdata[15:0];
  end

  snf_tracker_logpow u_logpow (
    .clk   (pass_clk),
    .part  (square_part),
    .scale (pass_scale),
    .level (level)
  );

  // ==========================================================================
  // Spectra read, two bins a word
  // ==========================================================================

  logic [31:0] state_word;
  logic [15:0] state;
  logic [8:0]  read_offset;
  logic [8:0]  write_offset;

  assign read_offset  = pass_count - 9'd5;
  assign write_offset = pass_count - 9'(MARK_READY + 2);

  always_comb begin
    sp_a_en    = read_pipe[5] && !pass_count[1];
    sp_a_we    = 1'b0;
    sp_a_addr  = {pass_wire, read_offset[7:2]};
    sp_a_wdata = '0;
    sp_a_wmask = '0;
  end

  always_ff @(posedge pass_clk) begin
    if (read_pipe[7] && pass_count[1])
      state_word <= sp_a_rdata;
  end

  assign state = pass_count[1] ? state_word[31:16] : state_word[15:0];

  // ==========================================================================
  // Average
  // ==========================================================================

  logic signed [12:0] diff_q;
  logic [11:0]        level_q;
  logic [11:0]        average_q;
  logic [3:0]         old_mark_q;
  logic signed [12:0] average_step;
  logic [11:0]        average_next;

  always_ff @(posedge pass_clk) begin
    diff_q     <= signed'({1'b0, level}) - signed'({1'b0, state[11:0]});
    level_q    <= level;
    average_q  <= state[11:0];
    old_mark_q <= state[15:12];
  end

  assign average_step = diff_q >>> pass_avg_shift;

  always_comb begin
    if (!update)
      average_next = average_q;
    else if (primed_now)
      average_next = average_q + average_step[11:0];
    else
      average_next = level_q;
  end

  // ==========================================================================
  // Window, bins k-4 to k
  // ==========================================================================

  logic [11:0] avg_window   [5];
  logic [11:0] level_window [3];
  logic [3:0]  mark_window  [3];

  always_ff @(posedge pass_clk) begin
    if (step) begin
      avg_window[0]   <= average_next;
      level_window[0] <= level_q;
      mark_window[0]  <= old_mark_q;
      for (int i = 1; i < 5; i++)
        avg_window[i] <= avg_window[i-1];
      for (int i = 1; i < 3; i++) begin
        level_window[i] <= level_window[i-1];
        mark_window[i]  <= mark_window[i-1];
      end
    end
  end

  // ==========================================================================
  // Background of the centre bin j
  // ==========================================================================

  logic [12:0] neighbour_sum;
  logic [11:0] background_q;
  logic [11:0] center_avg_q;
  logic [11:0] center_level_q;
  logic [3:0]  center_mark_q;

  // Bins 0 and 1 take the upper neighbour twice, the two top bins the lower one
  assign neighbour_sum = avg_window[0] + avg_window[4];

  always_ff @(posedge pass_clk) begin
    if (pass_count < 9'(CENTER + 4))
      background_q <= avg_window[0];
    else if (pass_count > 9'(CENTER + 2 * (BINS - 3)))
      background_q <= avg_window[4];
    else
      background_q <= neighbour_sum[12:1];
    center_avg_q   <= avg_window[2];
    center_level_q <= level_window[2];
    center_mark_q  <= mark_window[2];
  end

  // ==========================================================================
  // Marks and confirmation
  // ==========================================================================

  logic signed [12:0] rise;
  logic               candidate;
  logic [2:0]         old_count;
  logic [2:0]         new_count;
  logic [11:0]        mark_avg;
  logic               marking;

  assign rise      = signed'({1'b0, center_avg_q}) - signed'({1'b0, background_q});
  assign candidate = rise > signed'({3'b0, pass_mark_thr});
  assign old_count = center_mark_q[3:1];

  assign marking = update && primed_now;

  always_comb begin
    if (!marking)
      new_count = old_count;
    else if (candidate)
      new_count = (old_count == 3'd7) ? 3'd7 : old_count + 3'd1;
    else
      new_count = (old_count == 3'd0) ? 3'd0 : old_count - 3'd1;
  end

  always_ff @(posedge pass_clk) begin
    mark_set    <= marking ? candidate : center_mark_q[0];
    mark_count  <= new_count;
    mark_avg    <= center_avg_q;
    mark_excess <= signed'({1'b0, center_level_q}) - signed'({1'b0, background_q});
  end

  assign mark_valid = read_pipe[MARK_READY];

  // ==========================================================================
  // Spectra write-back, after the odd bin of each pair
  // ==========================================================================

  logic [15:0] even_state;

  always_ff @(posedge pass_clk) begin
    if (mark_valid && !pass_count[1])
      even_state <= {mark_count, mark_set, mark_avg};
  end

  always_comb begin
    sp_b_wmask = '1;
    if (sweep) begin
      sp_b_en    = 1'b1;
      sp_b_we    = 1'b1;
      sp_b_addr  = sweep_addr;
      sp_b_wdata = '0;
    end else begin
      sp_b_en    = mark_valid && pass_count[1] && update;
      sp_b_we    = 1'b1;
      sp_b_addr  = {pass_wire, write_offset[7:2]};
      sp_b_wdata = {mark_count, mark_set, mark_avg, even_state};
    end
  end

endmodule
