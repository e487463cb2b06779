// ============================================================================
// snf_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module snf_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SCAN_HALF  = 20.0;
  localparam int  MARGIN     = 256;
  localparam int  MAX_CYCLES = 16384;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              scan_clk;
  logic              scan_en;
  logic              scan_mode;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  snf_top dut (
    .core_clk      (scan_clk),
    .axi_clk       (scan_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (rst_n),
    .adc_valid     (1'b0),
    .adc_data      (384'd0),
    .out_data      (),
    .out_valid     (),
    .out_last      (),
    .out_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  snf_part dut (
    .core_clk       (scan_clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_data        (128'd0),
    .in_flag        (8'd0),
    .cfg_mask_en    (1'b0),
    .cfg_track_en   (1'b0),
    .cfg_avg_shift  (3'd0),
    .cfg_mark_thr   (10'd0),
    .cfg_confirm    (3'd0),
    .cfg_phase      (2'd0),
    .stat_blk_drops (),
    .blk_valid      (),
    .blk_grant      (1'b0),
    .blk_last       (),
    .blk_data       (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  int                traced_length [CHAINS];
  bit                traced_invert [CHAINS];
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                longest;
  int                cycles;
  int                failures;
  int                measured;
  int                unknown;
  int                mismatched;
  realtime           started;

  // Pattern from a 32-bit xorshift. The simulator's own generator repeated
  // one bit position every 1,024 calls, which let a wrong delay match.
  logic [31:0] pattern_state;
  int          seed;

  function logic [31:0] next_pattern();
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 17);
    pattern_state = pattern_state ^ (pattern_state << 5);
    return pattern_state;
  endfunction

  // A chain of length L shows at the falling edge of cycle t the bit sent
  // at the falling edge of cycle t - L. The pattern is random, so only one
  // delay matches the last MARGIN bits.
  function int measured_length(input int chain);
    int delay;
    int cycle;
    bit match;
    for (delay = 0; delay <= cycles - MARGIN; delay++) begin
      match = 1'b1;
      for (cycle = cycles - MARGIN; cycle < cycles; cycle++)
        if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ traced_invert[chain]))
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 10);
`include "scan_chains.svh"

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (traced_length[chain] > longest)
        longest = traced_length[chain];
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles needed, bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    scan_en       = 1'b1;
    scan_mode     = 1'b1;
    rst_n         = 1'b1;
    scan_in       = '0;
    failures      = 0;
    started       = $realtime;
    pattern_state = 32'h9E37_79B9;
    if ($value$plusargs("seed=%d", seed))
      pattern_state = pattern_state * (seed + 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      received[cycle] = scan_out;
      sent[cycle]     = next_pattern();
      scan_in         = sent[cycle];
    end
    $display("shifted %0d cycles of %0d chains in %t of simulated time", cycles, CHAINS, $realtime - started);

    // Each output must be known once its chain is full, and must equal the
    // input delayed by the traced length
    $display("%-6s %8s %9s  %s", "chain", "traced", "measured", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown    = 0;
      mismatched = 0;
      for (int cycle = traced_length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== 1'b0 && received[cycle][chain] !== 1'b1)
          unknown++;
        else if (received[cycle][chain] !== (sent[cycle - traced_length[chain]][chain] ^ traced_invert[chain]))
          mismatched++;
      end
      measured = measured_length(chain);
      if (traced_length[chain] == 0 || measured == 0) begin
        failures++;
        $display("%-6d %8d %9d  no chain", chain, traced_length[chain], measured);
      end else if (unknown > 0) begin
        failures++;
        $display("%-6d %8d %9d  %0d bits unknown", chain, traced_length[chain], measured, unknown);
      end else if (measured != traced_length[chain] || mismatched > 0) begin
        failures++;
        $display("%-6d %8d %9d  %0d bits wrong", chain, traced_length[chain], measured, mismatched);
      end else begin
        $display("%-6d %8d %9d  ok", chain, traced_length[chain], measured);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
