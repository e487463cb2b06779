// ============================================================================
// snf_discard.sv : output slots, block header and blk_ interface
// ============================================================================

module snf_discard
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_start,
  input  logic         reserve,
  input  logic [2:0]   hdr_wire,
  input  logic         hdr_flag,
  input  logic         hdr_gap,
  input  logic [15:0]  hdr_sequence,
  input  logic [3:0]   hdr_scale,
  input  logic [3:0]   hdr_first_scale,
  input  logic [7:0]   hdr_masked,
  output logic         slot_free,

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
  output logic [63:0]  blk_data
);

  // A slot is taken at the start of its block's first inverse frame, filled
  // while the following forward frames run, and freed by its last beat.

  localparam int WORDS = BLOCK_SAMPLES / 2;

  // ==========================================================================
  // Slot states
  // ==========================================================================

  logic [1:0]  occupied;
  logic [1:0]  complete;
  logic        head;
  logic        tail;
  logic        reserved_live;
  logic        reserved_slot;
  logic        sending;
  logic        last_beat;

  logic [2:0]  slot_wire     [2];
  logic        slot_flag     [2];
  logic        slot_gap      [2];
  logic [15:0] slot_sequence [2];
  logic [3:0]  slot_scale    [2];
  logic [7:0]  slot_masked   [2];

  assign slot_free = !occupied[tail];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied      <= '0;
      complete      <= '0;
      head          <= 1'b0;
      tail          <= 1'b0;
      reserved_live <= 1'b0;
      reserved_slot <= 1'b0;
      fill_live     <= 1'b0;
      fill_slot     <= 1'b0;
    end else begin
      if (reserve) begin
        occupied[tail] <= 1'b1;
        tail           <= ~tail;
        reserved_slot  <= tail;
        reserved_live  <= 1'b1;
      end else if (fill_start) begin
        reserved_live <= 1'b0;
      end

      // The reserved block is written during the following forward frames
      if (fill_start) begin
        fill_live <= reserved_live;
        fill_slot <= reserved_slot;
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
      slot_wire[tail]     <= hdr_wire;
      slot_flag[tail]     <= hdr_flag;
      slot_gap[tail]      <= hdr_gap;
      slot_sequence[tail] <= hdr_sequence;
      slot_scale[tail]    <= hdr_scale;
      slot_masked[tail]   <= hdr_masked;
    end
  end

  assign fill_scale = slot_scale[fill_slot];

  // A 128-point block also keeps the scale of its first half
  if (FFT_LEN == 128) begin : g_first
    logic [3:0] slot_first [2];

    always_ff @(posedge clk) begin
      if (reserve)
        slot_first[tail] <= hdr_first_scale;
    end

    assign fill_first_scale = slot_first[fill_slot];
  end else begin : g_whole
    assign fill_first_scale = '0;
  end

  // ==========================================================================
  // Beat reads, two words a beat, in the cycles the transform leaves free
  // ==========================================================================

  logic        header_due;
  logic [5:0]  read_word;
  logic        reads_left;
  logic [1:0]  data_pipe;
  logic [1:0]  odd_pipe;
  logic [1:0]  final_pipe;
  logic [31:0] low_word;

  assign beat_read = sending && reads_left;
  assign beat_slot = head;
  assign beat_word = read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      header_due <= 1'b0;
      read_word  <= '0;
      reads_left <= 1'b0;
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
      end else begin
        header_due <= 1'b0;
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
