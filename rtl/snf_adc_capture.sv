// ============================================================================
// snf_adc_capture.sv : south-edge ADC registers and tick acceptance
// ============================================================================

module snf_adc_capture
  import snf_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         adc_valid,
  input  logic [383:0] adc_data,
  output logic [383:0] sample,
  output logic         tick_start,
  output logic [15:0]  tick_drops
);

  localparam int SWEEP_CYCLES = 600;
  localparam int BUSY_CYCLES  = 40;

  logic       swept;
  logic [9:0] sweep_count;
  logic [5:0] busy_count;
  logic       armed;
  logic       accept;
  logic       drop;

  // Start-up sweep wait
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      swept       <= 1'b0;
    end else if (!swept) begin
      sweep_count <= sweep_count + 10'd1;
      swept       <= (sweep_count == 10'(SWEEP_CYCLES - 1));
    end
  end

  // Acceptance
  assign armed  = swept & (busy_count == '0);
  assign accept = adc_valid & armed;
  assign drop   = adc_valid & swept & (busy_count != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
      tick_start <= 1'b0;
    end else begin
      busy_count <= accept ? 6'(BUSY_CYCLES - 1) : busy_count - 6'(busy_count != '0);
      tick_start <= accept;
    end
  end

  // Dropped ticks, saturating
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_drops <= '0;
    end else if (drop) begin
      tick_drops <= tick_drops + 16'(~&tick_drops);
    end
  end

  // Capture registers, one gated section under each partition
  for (genvar p = 0; p < PARTS; p++) begin : g_section
    logic        gated_clk;
    logic [95:0] section;

    snf_clkgate u_clkgate (
      .clk         (core_clk),
      .enable      (accept),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      section <= adc_data[96*p +: 96];
    end

    assign sample[96*p +: 96] = section;
  end

endmodule
