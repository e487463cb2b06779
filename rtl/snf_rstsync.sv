// ============================================================================
// snf_rstsync.sv : reset synchronizer, clocked assertion and release
// ============================================================================

module snf_rstsync #(
  // With COPY clear, stage2 drives rst_out_n and rst_copy_n, and a reset
  // edge on rst_in_n reaches them at the second rising edge. With COPY set,
  // the settled stage2 feeds two last stages, stage3 for rst_out_n and
  // stage3_copy for rst_copy_n, so that a distant group of registers gets
  // its clear from a stage placed beside it. Both last stages sample the
  // same settled value, so both outputs change at the same edge, the third
  // rising edge after the reset edge.
  parameter bit COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic rst_copy_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass through the flops, so the outputs change
  // only at clock edges and their fanout is timed as recovery and removal.
  // The flops have no asynchronous clear for the same reason. stage1 feeds
  // stage2 alone.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  if (COPY) begin : g_copy
    logic stage3;
    logic stage3_copy;

    // Two last stages, kept apart in synthesis
    (* keep *)
    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      stage3_copy <= stage2;
    end

    // Scan mode bypass
    assign rst_out_n  = scan_mode ? rst_in_n : stage3;
    assign rst_copy_n = scan_mode ? rst_in_n : stage3_copy;
  end else begin : g_single
    // Scan mode bypass
    assign rst_out_n  = scan_mode ? rst_in_n : stage2;
    assign rst_copy_n = rst_out_n;
  end

endmodule
