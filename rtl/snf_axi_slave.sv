// ============================================================================
// snf_axi_slave.sv : AXI4-Lite slave for the register file
// ============================================================================

module snf_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_enable,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic        read_take,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data
);

  logic aw_full;
  logic w_full;
  logic r_pend;

  // READY follows the synchronized reset directly. No transfer is taken in
  // reset, and one can be taken in the first cycle after it.
  assign s_axi_awready = rst_n & ~aw_full;
  assign s_axi_wready  = rst_n & ~w_full;
  assign s_axi_arready = rst_n & ~r_pend & ~s_axi_rvalid;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  assign write_enable = aw_full & w_full & ~s_axi_bvalid;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_full      <= (aw_full & ~write_enable) | (s_axi_awvalid & s_axi_awready);
      w_full       <= (w_full & ~write_enable) | (s_axi_wvalid & s_axi_wready);
      s_axi_bvalid <= (s_axi_bvalid & ~s_axi_bready) | write_enable;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // The register file takes its read words at the address handshake, so a
  // register written at the same edge returns its old value. The read data
  // is their OR, taken one cycle later, and RVALID rises with it.
  assign read_addr = s_axi_araddr[11:2];
  assign read_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_pend       <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      r_pend       <= read_take;
      s_axi_rvalid <= (s_axi_rvalid & ~s_axi_rready) | r_pend;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (r_pend) begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
