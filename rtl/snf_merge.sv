// ============================================================================
// snf_merge.sv : block round robin over the partitions
// ============================================================================

module snf_merge
  import snf_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   blk_valid,
  input  logic [3:0]   blk_last,
  input  logic [255:0] blk_data,
  output logic [3:0]   blk_grant,
  input  logic         slot_available,
  output logic         slot_reserve,
  output logic         write_valid,
  output logic         write_last,
  output logic [2:0]   write_slot,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_data,
  input  logic         block_sent,
  output logic [15:0]  blocks
);

  // Beats are taken from the fourth cycle after the grant in terms of the
  // input registers, which covers the grant cycle, the two cycles that the
  // partition may still show its request and the input register itself.
  localparam int IGNORE_CYCLES = 4;
  localparam int SLOTS         = 7;
  localparam int CREDIT_BEATS  = BLOCK_BEATS - BEAT_CREDITS;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RECEIVE
  } state_t;

  // --------------------------------------------------------------------------
  // Partition input registers
  // --------------------------------------------------------------------------

  // Only the marks are registered. A beat's data goes straight from the
  // partition's pins into a queue entry (below), so that the merge holds no
  // flop for beat data apart from the buffer's write register.
  logic [3:0] valid_q;
  logic [3:0] last_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= blk_valid;
      last_q  <= blk_last;
    end
  end

  // --------------------------------------------------------------------------
  // Beat queues
  // --------------------------------------------------------------------------

  // Each partition has its own queue of BEAT_CREDITS beats, which its
  // credits keep from overflowing. Several partitions can thus send at once,
  // each at the rate that its reorder memory allows.
  //
  // The entries are latches. Entry e of partition p is open while core_clk is
  // low in a cycle where it is the partition's capture entry, and closes at
  // the next rising edge, so it takes the pins' beat of that cycle as a flop
  // would at that edge. The capture entry follows the last entry taken,
  // counting the beat of the previous cycle once its mark is registered, so a
  // beat is committed by valid_q one cycle after it was captured. While all
  // entries are held no entry opens: the partition then has no credit and
  // sends nothing, and the entry read for the buffer is never open.
  state_t      state      [4];
  logic [1:0]  wait_count [4];
  logic [2:0]  slot       [4];
  logic [5:0]  beat       [4];
  logic [1:0]  head       [4];
  logic [1:0]  tail       [4];
  logic [2:0]  count      [4];
  logic [63:0] queue_data [4][BEAT_CREDITS];
  logic        queue_last [4][BEAT_CREDITS];
  logic [3:0]  receive;
  logic [3:0]  drained;
  logic [3:0]  pop;
  logic [1:0]  capture_entry [4];
  logic [3:0]  capture_open;
  logic        core_clk_n;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      receive[p]       = (state[p] == RECEIVE) && valid_q[p];
      drained[p]       = (count[p] == '0);
      capture_entry[p] = tail[p] + 2'(receive[p]);
      capture_open[p]  = (state[p] != IDLE)
                         && ((count[p] + 3'(receive[p])) < 3'(BEAT_CREDITS));
    end
  end

  assign core_clk_n = ~core_clk;

  for (genvar p = 0; p < PARTS; p++) begin : g_queue
    for (genvar e = 0; e < BEAT_CREDITS; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] data;
      logic        last;

      snf_clkgate u_entry_gate (
        .clk         (core_clk_n),
        .enable      (capture_open[p] && (capture_entry[p] == 2'(e))),
        .test_enable (1'b0),
        .gated_clk   (entry_clk)
      );

      always_latch begin
        if (entry_clk) begin
          data = blk_data[64*p +: 64];
          last = blk_last[p];
        end
      end

      assign queue_data[p][e] = data;
      assign queue_last[p][e] = last;
    end
  end

  // --------------------------------------------------------------------------
  // Round robin from the partition granted last
  // --------------------------------------------------------------------------

  // A partition is granted again only once its queue is empty, so that a
  // queue holds beats of one block.
  logic [3:0] request;
  logic       grant_any;
  logic [1:0] grant_next;
  logic [1:0] granted;
  logic [2:0] free_slot;

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      request[p] = slot_available && valid_q[p] && (state[p] == IDLE) && drained[p];
  end

  always_comb begin
    grant_any  = 1'b0;
    grant_next = granted;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(granted + 2'(offset))]) begin
        grant_any  = 1'b1;
        grant_next = 2'(granted + 2'(offset));
      end
    end
  end

  assign slot_reserve = grant_any;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted   <= 2'd3;
      free_slot <= '0;
    end else if (grant_any) begin
      granted   <= grant_next;
      free_slot <= (free_slot == 3'(SLOTS - 1)) ? 3'd0 : free_slot + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Block transfers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        state[p]      <= IDLE;
        wait_count[p] <= '0;
        slot[p]       <= '0;
        beat[p]       <= '0;
        head[p]       <= '0;
        tail[p]       <= '0;
        count[p]      <= '0;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        case (state[p])
          IDLE: begin
            if (grant_any && grant_next == 2'(p)) begin
              state[p]      <= WAIT;
              wait_count[p] <= '0;
              slot[p]       <= free_slot;
              beat[p]       <= '0;
            end
          end
          WAIT: begin
            wait_count[p] <= wait_count[p] + 2'd1;
            if (wait_count[p] == 2'(IGNORE_CYCLES - 1))
              state[p] <= RECEIVE;
          end
          default: begin
            if (receive[p] && last_q[p])
              state[p] <= IDLE;
          end
        endcase

        if (receive[p])
          tail[p] <= tail[p] + 2'd1;
        if (pop[p]) begin
          head[p] <= head[p] + 2'd1;
          beat[p] <= beat[p] + 6'd1;
        end
        count[p] <= count[p] + 3'(receive[p]) - 3'(pop[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer writes
  // --------------------------------------------------------------------------

  // One beat a cycle, taken in turn from the queues that hold beats. Every
  // beat written returns a credit to its partition, except the last
  // BEAT_CREDITS of the block.
  logic [1:0] written;
  logic       write_any;
  logic [1:0] write_next;
  logic [3:0] credit;
  logic [7:0] slot_base;

  always_comb begin
    write_any  = 1'b0;
    write_next = written;
    for (int offset = 4; offset >= 1; offset--) begin
      if (!drained[2'(written + 2'(offset))]) begin
        write_any  = 1'b1;
        write_next = 2'(written + 2'(offset));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      pop[p]    = write_any && (write_next == 2'(p));
      credit[p] = pop[p] && (beat[p] < 6'(CREDIT_BEATS));
    end
  end

  always_comb begin
    slot_base = 8'(BLOCK_BEATS) * 8'(slot[write_next]);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written     <= '0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      blk_grant   <= '0;
    end else begin
      if (write_any)
        written <= write_next;
      write_valid <= write_any;
      write_last  <= write_any && queue_last[write_next][head[write_next]];
      blk_grant   <= credit | (grant_any ? (4'b0001 << grant_next) : 4'b0000);
    end
  end

  // Header bits 20:19 carry the partition number
  always_ff @(posedge core_clk) begin
    write_slot <= slot[write_next];
    write_addr <= slot_base + 8'(beat[write_next]);
    write_data <= queue_data[write_next][head[write_next]];
    if (beat[write_next] == '0)
      write_data[20:19] <= write_next;
  end

  // Blocks sent on out_data, wrapping
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
    end else if (block_sent) begin
      blocks <= blocks + 16'd1;
    end
  end

endmodule
