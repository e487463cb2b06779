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
  output logic [63:0]  write_data,
  input  logic         block_sent,
  output logic [15:0]  blocks
);

  // Beats are taken from the fourth cycle after the grant in terms of the
  // input registers, which covers the grant cycle, the two cycles that the
  // partition may still show its request and the input register itself.
  localparam int IGNORE_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RECEIVE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic [1:0]  current;
  logic        header;
  logic [3:0]  valid_q;
  logic [3:0]  last_q;
  logic [63:0] data_q [4];

  // --------------------------------------------------------------------------
  // Partition input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= blk_valid;
      last_q  <= blk_last;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      data_q[p] <= blk_data[64*p +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Round robin from the partition after the last granted
  // --------------------------------------------------------------------------

  logic [3:0] request;
  logic       grant_any;
  logic [1:0] grant_next;

  assign request = (state == IDLE && slot_available) ? valid_q : 4'b0000;

  always_comb begin
    grant_any  = 1'b0;
    grant_next = current;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(current + 2'(offset))]) begin
        grant_any  = 1'b1;
        grant_next = 2'(current + 2'(offset));
      end
    end
  end

  assign slot_reserve = grant_any;

  // --------------------------------------------------------------------------
  // Block transfer
  // --------------------------------------------------------------------------

  logic beat;

  assign beat = (state == RECEIVE) && valid_q[current];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      current    <= 2'd3;
      header     <= 1'b0;
      blk_grant  <= '0;
    end else begin
      blk_grant <= grant_any ? (4'b0001 << grant_next) : 4'b0000;

      case (state)
        IDLE: begin
          if (grant_any) begin
            state      <= WAIT;
            current    <= grant_next;
            wait_count <= '0;
            header     <= 1'b1;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(IGNORE_CYCLES - 1)) begin
            state <= RECEIVE;
          end
        end
        default: begin
          if (beat) begin
            header <= 1'b0;
            if (last_q[current]) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Output buffer write, header bits 20:19 set to the partition number
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= beat;
      write_last  <= beat & last_q[current];
    end
  end

  always_ff @(posedge core_clk) begin
    write_data <= data_q[current];
    if (header) begin
      write_data[20:19] <= current;
    end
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
