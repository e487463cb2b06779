// ============================================================================
// snf_olap.sv : overlap buffer staging, writes and block reads
// ============================================================================

module snf_olap
  import snf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sweep,
  input  logic [8:0]   sweep_addr,

  input  logic         tick,
  input  logic [7:0]   tick_count,
  input  logic [127:0] in_data_q,

  input  logic         read_start,
  input  logic [2:0]   read_wire,
  input  logic [5:0]   read_word,
  input  logic [3:0]   read_scale,

  output logic         sram_en,
  output logic         sram_we,
  output logic [8:0]   sram_addr,
  output logic [63:0]  sram_wdata,
  output logic [63:0]  sram_wmask,
  input  logic [63:0]  sram_rdata,

  output logic         x_valid,
  output logic [15:0]  x_data
);

  localparam int WORDS = FFT_LEN / 4;

  // ==========================================================================
  // Four-tick staging
  // ==========================================================================

  logic [127:0] stage [4];

  always_ff @(posedge clk) begin
    if (tick)
      stage[tick_count[1:0]] <= in_data_q;
  end

  // ==========================================================================
  // Block read, one word every four cycles
  // ==========================================================================

  logic       read_active;
  logic [1:0] read_phase;
  logic [5:0] read_left;
  logic [2:0] block_wire;
  logic [5:0] block_word;
  logic       read_issue;
  logic [1:0] read_pipe;

  assign read_issue = read_start || (read_active && read_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase  <= '0;
      read_left   <= '0;
      block_wire  <= '0;
      block_word  <= '0;
      read_pipe   <= '0;
    end else begin
      read_pipe <= {read_pipe[0], read_issue};
      if (read_start) begin
        read_active <= 1'b1;
        read_phase  <= 2'd1;
        read_left   <= 6'(WORDS - 1);
        block_wire  <= read_wire;
        block_word  <= read_word + 6'd1;
      end else if (read_active) begin
        read_phase <= read_phase + 2'd1;
        if (read_phase == 2'd0) begin
          block_word <= block_word + 6'd1;
          read_left  <= read_left - 6'd1;
          if (read_left == 6'd1)
            read_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Staged words, written in the cycles the reader leaves free
  // ==========================================================================

  logic        write_pending;
  logic [2:0]  write_wire;
  logic [5:0]  write_word;
  logic        write_issue;
  logic [63:0] write_data;

  assign write_issue = write_pending && !read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_wire    <= '0;
      write_word    <= '0;
    end else if (tick && tick_count[1:0] == 2'd3) begin
      write_pending <= 1'b1;
      write_wire    <= '0;
      write_word    <= tick_count[7:2];
    end else if (write_issue) begin
      write_wire <= write_wire + 3'd1;
      if (write_wire == 3'(PART_WIRES - 1))
        write_pending <= 1'b0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_word
    assign write_data[16*s +: 16] = stage[s][16*write_wire +: 16];
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  always_comb begin
    sram_en    = sweep || read_issue || write_pending;
    sram_we    = sweep || write_issue;
    sram_wmask = '1;
    if (sweep) begin
      sram_addr  = sweep_addr;
      sram_wdata = '0;
    end else if (read_issue) begin
      sram_addr  = read_start ? {read_wire, read_word} : {block_wire, block_word};
      sram_wdata = write_data;
    end else begin
      sram_addr  = {write_wire, write_word};
      sram_wdata = write_data;
    end
  end

  // ==========================================================================
  // Samples, oldest first, scaled by 2^h
  // ==========================================================================

  logic [63:0] word;
  logic        sample_on;
  logic [1:0]  sample_index;
  logic [15:0] sample;

  always_ff @(posedge clk) begin
    if (read_pipe[1])
      word <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_on    <= 1'b0;
      sample_index <= '0;
    end else if (read_pipe[1]) begin
      sample_on    <= 1'b1;
      sample_index <= '0;
    end else if (sample_on) begin
      sample_index <= sample_index + 2'd1;
      if (sample_index == 2'd3)
        sample_on <= 1'b0;
    end
  end

  assign sample = word[16*sample_index +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= sample_on;
  end

  always_ff @(posedge clk) begin
    x_data <= sample << read_scale;
  end

endmodule
