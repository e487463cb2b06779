// ============================================================================
// snf_discard.sv : output slots, drops, block header and blk_ interface
// ============================================================================

module snf_discard
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_start,
  input  logic         hdr_load,
  input  logic [2:0]   hdr_wire,
  input  logic         hdr_flag,
  input  logic [15:0]  hdr_sequence,
  input  logic [3:0]   hdr_scale,
  input  logic [3:0]   hdr_first_scale,
  input  logic [7:0]   hdr_masked,

  output logic         fill_pending,
  output logic         slot_free,
  input  logic         fill_first,
  output logic         fill_live,
  output logic         fill_slot,
  output logic [3:0]   fill_scale,
  output logic [3:0]   fill_first_scale,
  input  logic         fill_done,

  input  logic         grant_q,
  output logic         beat_read,
  output logic         beat_slot,
  output logic [5:0]   beat_word,
  input  logic         beat_grant,
  input  logic [31:0]  beat_rdata,

  output logic         blk_valid,
  output logic         blk_last,
  output logic [63:0]  blk_data,

  output logic [7:0]   stat_blk_drops
);

  // A block waits from its first inverse frame until its first kept sample
  // leaves the transform. A slot is taken in that cycle, or the block is
  // dropped there if both slots still hold blocks. The slot is freed by its
  // last beat.

  localparam int WORDS = BLOCK_SAMPLES / 2;

  // ==========================================================================
  // Waiting block
  // ==========================================================================

  logic        waiting;
  logic [2:0]  wait_wire;
  logic        wait_flag;
  logic [15:0] wait_sequence;
  logic [3:0]  wait_scale;
  logic [3:0]  wait_first_scale;
  logic [7:0]  wait_masked;

  always_ff @(posedge clk) begin
    if (hdr_load) begin
      wait_wire        <= hdr_wire;
      wait_flag        <= hdr_flag;
      wait_sequence    <= hdr_sequence;
      wait_scale       <= hdr_scale;
      wait_first_scale <= hdr_first_scale;
      wait_masked      <= hdr_masked;
    end
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================

  logic [1:0]  occupied;
  logic [1:0]  complete;
  logic        head;
  logic        tail;
  logic        reserve;
  logic        drop;
  logic        sending;
  logic        last_beat;

  logic [PART_WIRES-1:0] gap;

  logic [2:0]  slot_wire     [2];
  logic        slot_flag     [2];
  logic        slot_gap      [2];
  logic [15:0] slot_sequence [2];
  logic [3:0]  slot_scale    [2];
  logic [7:0]  slot_masked   [2];

  assign slot_free = !occupied[tail];
  assign reserve   = fill_first && slot_free;
  assign drop      = fill_first && !slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied     <= '0;
      complete     <= '0;
      head         <= 1'b0;
      tail         <= 1'b0;
      waiting      <= 1'b0;
      fill_pending <= 1'b0;
      fill_live    <= 1'b0;
      fill_slot    <= 1'b0;
    end else begin
      if (hdr_load)
        waiting <= 1'b1;
      else if (fill_start)
        waiting <= 1'b0;

      // The tail slot is offered until the first kept sample decides
      if (fill_start) begin
        fill_pending <= waiting;
        fill_live    <= 1'b0;
        fill_slot    <= tail;
      end else if (fill_first) begin
        fill_pending <= 1'b0;
        fill_live    <= slot_free;
      end

      if (reserve) begin
        occupied[tail] <= 1'b1;
        tail           <= ~tail;
      end

      if (fill_done)
        complete[fill_slot] <= 1'b1;

      if (last_beat) begin
        occupied[head] <= 1'b0;
        complete[head] <= 1'b0;
        head           <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      slot_wire[tail]     <= wait_wire;
      slot_flag[tail]     <= wait_flag;
      slot_gap[tail]      <= gap[wait_wire];
      slot_sequence[tail] <= wait_sequence;
      slot_scale[tail]    <= wait_scale;
      slot_masked[tail]   <= wait_masked;
    end
  end

  // The first kept sample is scaled before its slot holds the header
  assign fill_scale = fill_live ? slot_scale[fill_slot] : wait_scale;

  // A 128-point block also keeps the scale of its first half
  if (FFT_LEN == 128) begin : g_first
    logic [3:0] slot_first [2];

    always_ff @(posedge clk) begin
      if (reserve)
        slot_first[tail] <= wait_first_scale;
    end

    assign fill_first_scale = fill_live ? slot_first[fill_slot] : wait_first_scale;
  end else begin : g_whole
    assign fill_first_scale = '0;
  end

  // ==========================================================================
  // Gap bits and drop count
  // ==========================================================================

  // Every wire starts with its gap bit set, so its first block reports it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap            <= '1;
      stat_blk_drops <= '0;
    end else begin
      if (reserve)
        gap[wait_wire] <= 1'b0;
      if (drop) begin
        gap[wait_wire] <= 1'b1;
        if (stat_blk_drops != 8'hFF)
          stat_blk_drops <= stat_blk_drops + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Beat reads, two words a beat, in the cycles the transform leaves free
  // ==========================================================================

  // The grant brings BEAT_CREDITS credits, of which the header takes one,
  // and every later grant pulse of the block returns one. A beat's first
  // word is read only against a credit, so the merge never holds more than
  // BEAT_CREDITS beats of this partition.
  localparam int CREDIT_W = $clog2(BEAT_CREDITS + 1);

  logic                header_due;
  logic [5:0]          read_word;
  logic                reads_left;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ready;
  logic                credit_taken;
  logic [1:0]          data_pipe;
  logic [1:0]          odd_pipe;
  logic [1:0]          final_pipe;
  logic [31:0]         low_word;

  assign credit_ready = (credits != '0) || grant_q;
  assign credit_taken = beat_grant && !read_word[0];
  assign beat_read    = sending && reads_left && (read_word[0] || credit_ready);
  assign beat_slot    = head;
  assign beat_word    = read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      header_due <= 1'b0;
      read_word  <= '0;
      reads_left <= 1'b0;
      credits    <= '0;
      data_pipe  <= '0;
      odd_pipe   <= '0;
      final_pipe <= '0;
    end else begin
      data_pipe  <= {data_pipe[0], beat_grant};
      odd_pipe   <= {odd_pipe[0], read_word[0]};
      final_pipe <= {final_pipe[0], read_word == 6'(WORDS - 1)};

      if (!sending && grant_q && complete[head]) begin
        sending    <= 1'b1;
        header_due <= 1'b1;
        read_word  <= '0;
        reads_left <= 1'b1;
        credits    <= CREDIT_W'(BEAT_CREDITS - 1);
      end else begin
        header_due <= 1'b0;
        if (sending)
          credits <= credits + CREDIT_W'(grant_q) - CREDIT_W'(credit_taken);
        if (beat_grant) begin
          read_word <= read_word + 6'd1;
          if (read_word == 6'(WORDS - 1))
            reads_left <= 1'b0;
        end
        if (last_beat)
          sending <= 1'b0;
      end
    end
  end

  assign last_beat = blk_valid && blk_last;

  always_ff @(posedge clk) begin
    if (data_pipe[1] && !odd_pipe[1])
      low_word <= beat_rdata;
  end

  // ==========================================================================
  // blk_ outputs
  // ==========================================================================

  logic [63:0] header;

  assign header = {12'd0,
                   slot_scale[head],
                   slot_sequence[head],
                   1'b0,
                   slot_masked[head],
                   slot_gap[head],
                   slot_flag[head],
                   2'b00,
                   slot_wire[head],
                   HEADER_MARKER};

  // The request drops in the cycle after the grant is registered, and the
  // header follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_last  <= 1'b0;
    end else if (!sending) begin
      blk_valid <= complete[head] && !grant_q;
      blk_last  <= 1'b0;
    end else if (header_due) begin
      blk_valid <= 1'b1;
      blk_last  <= 1'b0;
    end else begin
      blk_valid <= data_pipe[1] && odd_pipe[1];
      blk_last  <= data_pipe[1] && odd_pipe[1] && final_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (header_due)
      blk_data <= header;
    else if (data_pipe[1] && odd_pipe[1])
      blk_data <= {beat_rdata, low_word};
  end

endmodule
