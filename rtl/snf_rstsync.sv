// ============================================================================
// snf_rstsync.sv : reset synchronizer, clocked assertion and release
// ============================================================================

module snf_rstsync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass through the two flops, so the output
  // changes only at clock edges and its fanout is timed as recovery and
  // removal. The flops have no asynchronous clear for the same reason.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan mode bypass
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
