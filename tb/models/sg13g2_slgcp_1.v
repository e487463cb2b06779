// ============================================================================
// sg13g2_slgcp_1.v : clock gate cell model for simulation
// ============================================================================

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Enable latch, open while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
