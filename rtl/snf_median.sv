// ============================================================================
// snf_median.sv : group median by bitwise search, and subtraction
// ============================================================================

module snf_median (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         tick_start,
  input  logic [4:0]   median_min,
  input  logic         lo_valid,
  input  logic [2:0]   lo_index,
  input  logic [15:0]  lo_y,
  input  logic         hi_valid,
  input  logic [2:0]   hi_index,
  input  logic [15:0]  hi_y,
  input  logic         start,
  input  logic [15:0]  flag,
  output logic         part_valid,
  output logic [255:0] part_data,
  output logic [15:0]  median
);

  logic [4:0]         median_min_q;
  logic signed [15:0] value [16];
  logic               init;
  logic               searching;
  logic               finish;
  logic               apply;
  logic [3:0]         step;
  logic [3:0]         rank;
  logic               use_new;
  logic [15:0]        below;
  logic [15:0]        equal;
  logic [15:0]        result;

  // Minimum count taken at the tick
  always_ff @(posedge core_clk) begin
    if (tick_start) begin
      median_min_q <= median_min;
    end
  end

  // --------------------------------------------------------------------------
  // Unflagged count and rank of the lower median
  // --------------------------------------------------------------------------

  logic [4:0] count_unflagged;

  always_comb begin
    count_unflagged = '0;
    for (int j = 0; j < 16; j++) begin
      count_unflagged = count_unflagged + 5'(~flag[j]);
    end
  end

  // --------------------------------------------------------------------------
  // Search step, one result bit a cycle from the sign bit down
  // --------------------------------------------------------------------------

  // Values are compared as offset binary (sign bit inverted), which makes the
  // unsigned search order the signed order. below and equal tell, for each
  // unflagged value, whether its upper bits lie below or on the bits found.
  logic [15:0] key_bit;
  logic [15:0] key;
  logic [15:0] at_or_below;
  logic [4:0]  count_at_or_below;
  logic        bit_is_one;

  always_comb begin
    count_at_or_below = '0;
    for (int j = 0; j < 16; j++) begin
      key_bit[j]        = key[j];
      at_or_below[j]    = below[j] | (equal[j] & ~key_bit[j]);
      count_at_or_below = count_at_or_below + 5'(at_or_below[j]);
    end
  end

  assign bit_is_one = (count_at_or_below < {1'b0, rank});

  // Key bits of the next step, fetched a cycle ahead so that the bit select
  // by step stays out of the search loop

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 16; j++) begin
      if (init) begin
        key[j] <= ~value[j][15];
      end else if (searching) begin
        key[j] <= value[j][step - 4'd1];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      init      <= 1'b0;
      searching <= 1'b0;
      finish    <= 1'b0;
      step      <= '0;
      rank      <= '0;
      use_new   <= 1'b0;
      below     <= '0;
      equal     <= '0;
      result    <= '0;
    end else begin
      init      <= start;
      searching <= init | (searching & (step != 4'd0));
      finish    <= searching & (step == 4'd0);

      if (init) begin
        step    <= 4'd15;
        rank    <= 4'((count_unflagged + 5'd1) >> 1);
        use_new <= (count_unflagged >= median_min_q) & (count_unflagged != '0);
        below   <= '0;
        equal   <= ~flag;
      end else if (searching) begin
        step    <= step - 4'd1;
        below   <= bit_is_one ? (below | (equal & ~key_bit)) : below;
        equal   <= equal & (bit_is_one ? key_bit : ~key_bit);
        result  <= {result[14:0], bit_is_one};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Median update and z = sat16(y - m)
  // --------------------------------------------------------------------------

  // The median is registered at finish and subtracted in the next cycle
  // (apply), so that the choice between the new and the previous median
  // and the 17-bit subtraction lie in different cycles.
  logic signed [15:0] median_next;

  assign median_next = use_new ? {~result[15], result[14:0]} : median;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      median     <= '0;
      apply      <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      median     <= finish ? median_next : median;
      apply      <= finish;
      part_valid <= apply;
    end
  end

  // Values held through the search, then replaced by z
  for (genvar j = 0; j < 16; j++) begin : g_value
    logic signed [16:0] difference;
    logic               write_lo;
    logic               write_hi;

    assign difference = 17'(value[j]) - 17'($signed(median));
    assign write_lo   = (j < 8) && lo_valid && (lo_index == 3'(j % 8));
    assign write_hi   = (j >= 8) && hi_valid && (hi_index == 3'(j % 8));

    always_ff @(posedge core_clk) begin
      if (apply) begin
        value[j] <= (difference[16] == difference[15])
                  ? difference[15:0]
                  : {difference[16], {15{~difference[16]}}};
      end else if (write_lo) begin
        value[j] <= lo_y;
      end else if (write_hi) begin
        value[j] <= hi_y;
      end
    end

    assign part_data[16*j +: 16] = value[j];
  end

endmodule
