// ============================================================================
// snf_fft_bf2i_sram.sv : first transform butterfly, SRAM delay
// ============================================================================

module snf_fft_bf2i_sram #(
  parameter int DEPTH = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int COUNT_W = $clog2(2 * DEPTH);
  localparam int ADDR_W  = COUNT_W - 2;

  // ---------------------------------------------------------------- input register
  // Delay slot p of the line lives in half p mod 2 of SRAM word p / 2. Each
  // pair of samples makes one read on its even sample, which fetches the
  // next pair, and one write on its odd sample, which stores the previous
  // pair. Every access belongs to one input sample, so the single port is
  // never asked twice in a cycle whatever the gaps between frames, and every
  // word is read before it is written again.
  logic [COUNT_W-1:0] count;
  logic [ADDR_W-1:0]  pair;
  logic [ADDR_W-1:0]  address;

  logic               arrive_valid;
  logic               arrive_inverse;
  logic signed [15:0] arrive_re;
  logic signed [15:0] arrive_im;
  logic [COUNT_W-1:0] arrive_position;

  logic               memory_enable;
  logic               memory_write;
  logic [5:0]         memory_address;
  logic [63:0]        memory_rdata;

  assign pair    = count[ADDR_W:1];
  assign address = count[0] ? pair - 1'b1 : pair + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count          <= '0;
      arrive_valid   <= 1'b0;
      arrive_inverse <= 1'b0;
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
    end else begin
      if (in_valid) begin
        count <= count + 1'b1;
      end
      arrive_valid   <= in_valid;
      arrive_inverse <= in_inverse;
      memory_enable  <= in_valid;
      memory_write   <= count[0];
    end
  end

  always_ff @(posedge clk) begin
    arrive_re       <= in_re;
    arrive_im       <= in_im;
    arrive_position <= count;
    memory_address  <= 6'(address);
  end

  // ---------------------------------------------------------------- delay memory
  logic [63:0] write_word;

  snf_sram_1p_64x64 u_delay (
    .clk   (clk),
    .en    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (write_word),
    .wmask ({64{1'b1}}),
    .rdata (memory_rdata)
  );

  // Read return
  // The fetched pair is held, because the next frame may start any number
  // of cycles after the read. Samples wait one cycle in the align register
  // so that a pair read on the previous even sample is already held.
  logic [1:0]  read_pending;
  logic [63:0] head_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], memory_enable && !memory_write};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      head_pair <= memory_rdata;
    end
  end

  // ---------------------------------------------------------------- align register
  logic               align_valid;
  logic               align_inverse;
  logic signed [15:0] align_re;
  logic signed [15:0] align_im;
  logic [COUNT_W-1:0] align_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid   <= 1'b0;
      align_inverse <= 1'b0;
    end else begin
      align_valid   <= arrive_valid;
      align_inverse <= arrive_inverse;
    end
  end

  always_ff @(posedge clk) begin
    align_re       <= arrive_re;
    align_im       <= arrive_im;
    align_position <= arrive_position;
  end

  // ---------------------------------------------------------------- butterfly
  logic               combine;
  logic               odd;
  logic               primed;
  logic               held_inverse;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_im;
  logic        [31:0] push;
  logic        [31:0] push_even;

  assign combine = align_position[COUNT_W-1];
  assign odd     = align_position[0];
  assign head_re = odd ? head_pair[63:48] : head_pair[31:16];
  assign head_im = odd ? head_pair[47:32] : head_pair[15:0];

  snf_fft_butterfly u_butterfly (
    .inverse (align_inverse),
    .a_re    (head_re),
    .a_im    (head_im),
    .b_re    (17'(align_re)),
    .b_im    (17'(align_im)),
    .sum_re  (sum_re),
    .sum_im  (sum_im),
    .diff_re (diff_re),
    .diff_im (diff_im)
  );

  assign push = combine ? {diff_re, diff_im} : {align_re, align_im};

  // Write assembly
  always_ff @(posedge clk) begin
    if (align_valid && !odd) begin
      push_even <= push;
    end
    if (align_valid && odd) begin
      write_word <= {push, push_even};
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed       <= 1'b0;
      held_inverse <= 1'b0;
      out_valid    <= 1'b0;
      out_inverse  <= 1'b0;
    end else begin
      if (align_valid && combine) begin
        primed       <= 1'b1;
        held_inverse <= align_inverse;
      end
      out_valid   <= align_valid && (primed || combine);
      out_inverse <= combine ? align_inverse : held_inverse;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : head_re;
    out_im <= combine ? sum_im : head_im;
  end

endmodule
