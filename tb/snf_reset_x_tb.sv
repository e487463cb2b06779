// ============================================================================
// snf_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module snf_reset_x_tb;

  localparam real CORE_HALF      = 4.31;
  localparam int  CORE_RESET_MIN = 4;
  localparam int  AXI_RESET_MIN  = 4;
  localparam int  CORE_LATENCY   = 3;
  localparam int  AXI_LATENCY    = 2;
  localparam int  TICK_CYCLES    = 58;
  localparam int  X_LIMIT        = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         adc_valid;
  logic [383:0] adc_data;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  snf_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk is core_clk divided by two with rising edges aligned
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_HALF) core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_HALF) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Control outputs are judged in both domains from the cycle in which
  // reset has acted, and out_data while out_valid is 1. Read data is only
  // counted, because a register written with unknown data reads back X.
  logic [30:0] control;
  logic        check_core;
  logic        check_axi;
  int          x_events;
  int          checked_cycles;
  int          data_x_beats;
  int          rdata_x_beats;

  assign control = {out_valid, out_last, scan_out,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                    s_axi_arready, s_axi_rvalid, s_axi_rresp};

  // Reduction XOR rather than $isunknown, which the simulator gets wrong
  // on concatenations
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_x(input string where);
    x_events++;
    $display({"%t  X on control outputs (%s): out_valid=%b out_last=%b scan_out=%b ",
              "awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b"},
             $realtime, where, out_valid, out_last, scan_out, s_axi_awready, s_axi_wready,
             s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
    if (x_events >= X_LIMIT)
      finish_run("stopped at the X limit");
  endtask

  // Every change, so that a glitch to X between edges is seen too
  always @(control)
    if ((check_core && unknown({out_valid, out_last, scan_out}))
        || (check_axi && unknown(control[8:0])))
      report_x("change");

  // Outputs change only at a rising edge of their own clock, also when a
  // reset asserts
  realtime core_rise;
  realtime axi_rise;
  int      off_edge;

  always @(posedge core_clk)
    core_rise = $realtime;

  always @(posedge axi_clk)
    axi_rise = $realtime;

  always @(out_valid or out_last)
    if (check_core && $realtime != core_rise) begin
      off_edge++;
      $display("%t  out_valid or out_last changed between core_clk edges", $realtime);
    end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid)
    if (check_axi && $realtime != axi_rise) begin
      off_edge++;
      $display("%t  AXI handshake output changed between axi_clk edges", $realtime);
    end

  always @(negedge core_clk) begin
    if (check_core && unknown({out_valid, out_last, scan_out}))
      report_x("core cycle");
    if (check_axi && unknown(control[8:0]))
      report_x("axi cycle");
    if (check_core && check_axi)
      checked_cycles++;
    if (check_core && out_valid === 1'b1 && unknown(out_data))
      data_x_beats++;
    if (check_axi && s_axi_rvalid === 1'b1 && unknown(s_axi_rdata))
      rdata_x_beats++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic traffic;
  int   ticks;
  int   beats;
  int   axi_reads;
  int   axi_writes;

  function automatic logic [383:0] random_samples();
    logic [383:0] value;
    for (int word = 0; word < 12; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // ADC ticks every 58 core cycles
  always @(negedge core_clk) begin
    if (traffic && (ticks % TICK_CYCLES) == 0) begin
      adc_valid <= 1'b1;
      adc_data  <= random_samples();
    end else begin
      adc_valid <= 1'b0;
    end
    if (traffic)
      ticks++;
  end

  // Output consumer, ready about three cycles in four
  logic [31:0] wires_seen;
  logic        header_next;

  always @(posedge core_clk)
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      beats++;
      if (header_next && out_data[15:0] === 16'h8000)
        wires_seen[out_data[20:16]] = 1'b1;
      header_next = out_last;
    end

  always @(negedge core_clk)
    out_ready <= ($urandom % 4) != 0;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready  <= 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
    data = s_axi_rdata;
    $display("%t  read  %h -> %h", $realtime, address, data);
    @(negedge axi_clk);
    s_axi_rready <= 1'b0;
    axi_reads++;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_wvalid  <= 1'b1;
    s_axi_bready  <= 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        @(negedge axi_clk);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        @(negedge axi_clk);
        s_axi_wvalid <= 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_bready <= 1'b0;
    axi_writes++;
  endtask

  // Reads of identity, control and status, and the control value written back
  task automatic axi_traffic();
    logic [31:0] data;
    axi_read(12'h000, data);
    if (data !== 32'h534E_4601)
      $display("%t  ID read %h", $realtime, data);
    axi_read(12'h004, data);
    axi_write(12'h004, data);
    axi_read(12'h020, data);
    axi_read(12'h028, data);
    axi_read(12'h02C, data);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Pins change at a falling core edge, clear of every rising edge, and
  // stay low for the minimum length
  task automatic pulse_resets(input bit core, input bit axi);
    @(negedge core_clk);
    if (core)
      rst_n <= 1'b0;
    if (axi)
      axi_rst_n <= 1'b0;
    fork
      if (core) begin
        core_cycles(CORE_RESET_MIN);
        @(negedge core_clk);
        rst_n <= 1'b1;
      end
      if (axi) begin
        repeat (AXI_RESET_MIN) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n <= 1'b1;
      end
    join
  endtask

  task automatic finish_run(input string reason);
    $display("run ended by              : %s", reason);
    $display({"control outputs checked   : out_valid out_last scan_out[19:0] s_axi_awready ",
              "s_axi_wready s_axi_bvalid s_axi_bresp[1:0] s_axi_arready s_axi_rvalid s_axi_rresp[1:0]"});
    $display("cycles checked            : %0d", checked_cycles);
    $display("ticks, beats taken        : %0d, %0d", ticks / TICK_CYCLES, beats);
    $display("wires with a first block  : %0d of 32", $countones(wires_seen));
    $display("AXI reads, writes         : %0d, %0d", axi_reads, axi_writes);
    $display("X events on control       : %0d", x_events);
    $display("X beats on out_data       : %0d", data_x_beats);
    $display("changes between edges     : %0d", off_edge);
    $display("X beats on s_axi_rdata    : %0d (reported, not judged)", rdata_x_beats);
    if (reason == "end of sequence" && x_events == 0 && data_x_beats == 0 && off_edge == 0
        && checked_cycles > 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycles_after_reset;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("cycles=%d", cycles_after_reset))
      cycles_after_reset = 2000;

    rst_n          = 1'b1;
    axi_rst_n      = 1'b1;
    adc_valid      = 1'b0;
    adc_data       = '0;
    out_ready      = 1'b1;
    s_axi_awaddr   = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_araddr   = '0;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    traffic        = 1'b0;
    check_core     = 1'b0;
    check_axi      = 1'b0;
    x_events       = 0;
    checked_cycles = 0;
    data_x_beats   = 0;
    off_edge       = 0;
    rdata_x_beats  = 0;
    ticks          = 0;
    beats          = 0;
    axi_reads      = 0;
    axi_writes     = 0;
    wires_seen     = '0;
    header_next    = 1'b1;

    // Power-up state, all flops unknown
    core_cycles(6);
    $display("before reset: out_valid=%b awready=%b arready=%b bvalid=%b rvalid=%b",
             out_valid, s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);

    // Both resets at minimum length. The core reset acts at the third
    // core_clk edge after the pin falls and the AXI reset at the second
    // axi_clk edge, and checks start after the later of the two.
    fork
      pulse_resets(1'b1, 1'b1);
      begin
        @(negedge core_clk);
        fork
          repeat (CORE_LATENCY) @(posedge core_clk);
          repeat (AXI_LATENCY) @(posedge axi_clk);
        join
        #0.1;
        check_core = 1'b1;
        check_axi  = 1'b1;
        $display("%t  checking from here", $realtime);
        if (unknown(control))
          report_x("reset acted");
      end
    join

    // Traffic and register accesses
    traffic = 1'b1;
    fork
      core_cycles(cycles_after_reset);
      begin
        core_cycles(700);
        axi_traffic();
      end
    join

    // Core reset alone in the middle of an output block, then AXI reset
    // alone, both in traffic
    for (int wait_cycles = 0; wait_cycles < 4000 && out_valid !== 1'b1; wait_cycles++)
      @(negedge core_clk);
    $display("%t  core reset with out_valid=%b", $realtime, out_valid);
    pulse_resets(1'b1, 1'b0);
    core_cycles(800);
    axi_traffic();
    pulse_resets(1'b0, 1'b1);
    core_cycles(200);
    axi_traffic();
    core_cycles(200);

    finish_run("end of sequence");
  end

  // Watchdog
  initial begin
    #1;
    #((cycles_after_reset + 5000) * 2 * CORE_HALF);
    finish_run("watchdog");
  end

endmodule
