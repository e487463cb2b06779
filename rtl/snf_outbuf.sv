// ============================================================================
// snf_outbuf.sv : output buffer, prefetch FIFO and output register
// ============================================================================

module snf_outbuf
  import snf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        valid_rst_n,
  input  logic        slot_reserve,
  output logic        slot_available,
  input  logic        write_valid,
  input  logic        write_last,
  input  logic [2:0]  write_slot,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic        block_sent
);

  localparam int SLOTS     = 7;
  localparam int LAST_WORD = SLOTS * BLOCK_BEATS - 1;

  // --------------------------------------------------------------------------
  // Slots and write side
  // --------------------------------------------------------------------------

  // Slots are reserved and read in the same cyclic order, and the merge
  // writes each beat at its place in its slot. Blocks may thus complete out
  // of order but leave in the order of their reservations.
  logic [2:0]       used_slots;
  logic [SLOTS-1:0] complete;
  logic [2:0]       read_slot;
  logic             issue;
  logic             release_slot;

  assign slot_available = (used_slots != 3'(SLOTS));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      used_slots <= '0;
      complete   <= '0;
      read_slot  <= '0;
    end else begin
      used_slots <= used_slots + 3'(slot_reserve) - 3'(release_slot);
      if (write_valid && write_last)
        complete[write_slot] <= 1'b1;
      if (release_slot) begin
        complete[read_slot] <= 1'b0;
        read_slot           <= (read_slot == 3'(SLOTS - 1)) ? 3'd0 : read_slot + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A read is issued only while the output register, the FIFO and the two
  // reads in flight hold at most three beats. The four places then absorb
  // every read even if out_ready stays low. The decision uses registered
  // state only.
  logic [7:0] read_addr;
  logic [5:0] read_beat;
  logic       fetch_1;
  logic       fetch_1_last;
  logic       fetch_2;
  logic       fetch_2_last;
  logic [1:0] fifo_count;
  logic [2:0] occupancy;

  assign occupancy    = 3'(out_valid) + 3'(fifo_count) + 3'(fetch_1) + 3'(fetch_2);
  assign issue        = complete[read_slot] && (occupancy <= 3'd3);
  assign release_slot = issue && (read_beat == 6'(BLOCK_BEATS - 1));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr    <= '0;
      read_beat    <= '0;
      fetch_1      <= 1'b0;
      fetch_1_last <= 1'b0;
      fetch_2      <= 1'b0;
      fetch_2_last <= 1'b0;
    end else begin
      if (issue) begin
        read_addr <= (read_addr == 8'(LAST_WORD)) ? 8'd0 : read_addr + 8'd1;
        read_beat <= release_slot ? 6'd0 : read_beat + 6'd1;
      end
      fetch_1      <= issue;
      fetch_1_last <= release_slot;
      fetch_2      <= fetch_1;
      fetch_2_last <= fetch_1_last;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer SRAMs, port A writes and port B reads
  // --------------------------------------------------------------------------

  logic [63:0] read_data;

  snf_sram_2p_256x32 u_outbuf_sram_lo (
    .clk     (core_clk),
    .a_en    (write_valid),
    .a_we    (1'b1),
    .a_addr  (write_addr),
    .a_wdata (write_data[31:0]),
    .a_wmask ('1),
    .a_rdata (),
    .b_en    (issue),
    .b_we    (1'b0),
    .b_addr  (read_addr),
    .b_wdata ('0),
    .b_wmask ('0),
    .b_rdata (read_data[31:0])
  );

  snf_sram_2p_256x32 u_outbuf_sram_hi (
    .clk     (core_clk),
    .a_en    (write_valid),
    .a_we    (1'b1),
    .a_addr  (write_addr),
    .a_wdata (write_data[63:32]),
    .a_wmask ('1),
    .a_rdata (),
    .b_en    (issue),
    .b_we    (1'b0),
    .b_addr  (read_addr),
    .b_wdata ('0),
    .b_wmask ('0),
    .b_rdata (read_data[63:32])
  );

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------

  // Every returning beat is written, and a beat that goes straight to the
  // output register is popped in the same cycle. The write pointer thus never
  // depends on out_ready.
  logic [63:0] fifo_data [3];
  logic [2:0]  fifo_last;
  logic [1:0]  write_index;
  logic        write_phase;
  logic [1:0]  read_index;
  logic        read_phase;
  logic        fifo_empty;
  logic        available;
  logic        load;
  logic        pop;

  assign fifo_empty = (write_index == read_index) && (write_phase == read_phase);
  assign fifo_count = (write_phase == read_phase) ? write_index - read_index
                                                  : 2'd3 + write_index - read_index;
  assign available  = ~fifo_empty | fetch_2;

  always_ff @(posedge core_clk) begin
    if (fetch_2) begin
      fifo_data[write_index] <= read_data;
      fifo_last[write_index] <= fetch_2_last;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_phase <= 1'b0;
    end else if (fetch_2) begin
      write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      write_phase <= write_phase ^ (write_index == 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // out_ready arrives 5.6 ns into the cycle and drives only load and the
  // read pointer below. The data select is registered state.
  assign load = out_ready | ~out_valid;
  assign pop  = load & available;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_phase <= 1'b0;
    end else if (pop) begin
      read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      read_phase <= read_phase ^ (read_index == 2'd2);
    end
  end

  // out_valid takes its clear from the core reset synchronizer's second
  // last stage (valid_rst_n), which asserts and releases at the same edges
  // as rst_n.
  always_ff @(posedge core_clk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= available;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last  <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      out_last  <= available & (fifo_empty ? fetch_2_last : fifo_last[read_index]);
      out_data  <= fifo_empty ? read_data : fifo_data[read_index];
    end
  end

  // Block count strobe
  // The strobe is registered twice, so that the flop that samples out_ready
  // can sit by the pin while the second one travels to the block counter.
  logic block_end;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end  <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      block_end  <= out_valid & out_ready & out_last;
      block_sent <= block_end;
    end
  end

endmodule
