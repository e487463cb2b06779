// ============================================================================
// snf_rstsync.sv : reset synchronizer, clocked assertion and release
// ============================================================================

module snf_rstsync #(
  // With COPY set, a second last stage samples the same first stage and
  // drives rst_copy_n, so that a distant group of registers gets its clear
  // from a stage placed beside it. Both last stages see the same first
  // stage value at the same edge, so both outputs change at the same edge.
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

  // Both edges of the reset pass through the two flops, so the output
  // changes only at clock edges and its fanout is timed as recovery and
  // removal. The flops have no asynchronous clear for the same reason.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Scan mode bypass
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

  // Second last stage, kept apart from stage2 in synthesis
  if (COPY) begin : g_copy
    logic stage2_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      stage2_copy <= stage1;
    end

    assign rst_copy_n = scan_mode ? rst_in_n : stage2_copy;
  end else begin : g_single
    assign rst_copy_n = rst_out_n;
  end

endmodule
