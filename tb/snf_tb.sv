// ============================================================================
// snf_tb.sv : self-checking top-level testbench of snf_top
// ============================================================================

`timescale 1ns/1ps

module snf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_TICKS      = 16384;
  localparam int MAX_EVENTS     = 2048;
  localparam int MAX_BLOCKS     = 2048;
  localparam int MAX_SEGMENTS   = 64;
  localparam int WIRES          = 32;
  localparam int BEATS          = 33;
  localparam int BLOCK_WORDS    = 34;
  localparam int TICK_CYCLES    = 58;
  localparam int BLOCK_TICKS    = 128;
  localparam int LIST_MARGIN    = 40;
  localparam int STEADY_TICK    = 448;
  localparam int REPLAY_TICKS   = 255 + LIST_MARGIN + 1;
  localparam int CONFIG_LEAD    = 20;
  localparam int MEDIAN_SETTLE  = 54;
  localparam int SWEEP_WAIT     = 700;
  localparam int DRAIN_CYCLES   = 4000;
  localparam int STALL_LIMIT    = 1900;
  localparam int OVERRUN_CYCLES = 8000;
  localparam int FLUSH_TICKS    = 260;
  localparam int BIT5_TICKS     = 640;
  localparam int SATURATE_TICKS = 3700;
  localparam int IDLE_EMPTY     = 40;
  localparam int DECISION_LEAD  = 1240;
  localparam int WINDOW_TRIALS  = 9;
  localparam int WINDOW_FILL    = 4360;
  localparam int WINDOW_RELEASE = 270;
  localparam int WINDOW_TICKS   = 96;
  localparam int TAIL_POSITION  = 29;
  localparam int TAIL_TRIALS    = 3;
  localparam int TAIL_STALL     = 2600;
  localparam int TAIL_TICKS     = 60;
  localparam int CORE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN  = 4;
  localparam int STATUS_WAIT    = 500;

  // rst_n acts at the third core edge after each pin edge. A tick driven
  // FIRST_TICK cycles after the pin rises is sampled at the 601st edge after
  // the reset ends, the first edge at which it must be taken.
  localparam int CORE_LATENCY   = 3;
  localparam int FIRST_TICK     = CORE_LATENCY + 600;
  localparam int AFTER_STROBES  = CORE_LATENCY + 1;

  localparam int SCRAMBLE       = 3000;
  localparam int TRANSFER_LEAD  = 6;
  localparam int AXI_TIMEOUT    = 200;
  localparam int MAX_FAILS      = 6;
  localparam int DRAIN_STALL    = 6000;
  localparam int DRAIN_HELD     = 15;
  localparam int BUFFER_SLOTS   = 7;
  localparam int DRAIN_LIMIT    = 495;
  localparam int DRAIN_WAIT     = 4000;
  localparam int FILL_MIN       = 2400;
  localparam int FILL_MAX       = 2500;
  localparam int IDLE_MAX       = 190;
  localparam int GUARANTEE      = 1900;
  localparam int SETTLE_CYCLES  = 1500;
  localparam int TRIALS         = 24;
  localparam int MAX_TRIALS     = 200;
  localparam int LEAD_256       = 1913;
  localparam int DROP_TICKS     = 100;
  localparam int WATCH_AFTER    = 1000;
  localparam int WATCH_BEFORE   = 10;
  localparam int WATCH_LAG      = 14;
  localparam int COUNT_EARLY    = 4;
  localparam int COUNT_LATE     = 12;
  localparam int MAX_WATCH      = 128;

  localparam logic [15:0] MARKER = 16'h8000;

  // Register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_THRESH    = 12'h008;
  localparam logic [11:0] ADDR_FE_CTRL   = 12'h00C;
  localparam logic [11:0] ADDR_TRACK     = 12'h010;
  localparam logic [11:0] ADDR_TICK_DROP = 12'h020;
  localparam logic [11:0] ADDR_BLK_DROP  = 12'h024;
  localparam logic [11:0] ADDR_BLOCKS    = 12'h028;
  localparam logic [11:0] ADDR_MEDIAN    = 12'h02C;
  localparam logic [11:0] ADDR_WIRE      = 12'h100;

  localparam logic [31:0] ID_VALUE       = 32'h534E_4601;
  localparam logic [31:0] CTRL_DEFAULT   = 32'h0000_0003;
  localparam logic [31:0] THRESH_DEFAULT = 32'h001E_003C;
  localparam logic [31:0] FE_DEFAULT     = 32'h0000_040C;
  localparam logic [31:0] TRACK_DEFAULT  = 32'h0030_C003;
  localparam logic [31:0] CTRL_MASK      = 32'h0000_0003;
  localparam logic [31:0] THRESH_MASK    = 32'hFFFF_FFFF;
  localparam logic [31:0] FE_MASK        = 32'h0000_1F0F;
  localparam logic [31:0] TRACK_MASK     = 32'h0073_FF07;
  localparam logic [31:0] WIRE_MASK      = 32'hFFFF_0FFF;

  // Event kinds
  localparam int EV_WRITE      = 0;
  localparam int EV_AXI_RESET  = 1;
  localparam int EV_CORE_RESET = 2;
  localparam int EV_READ       = 3;

  // Address flags of an access event: bit 31 leaves a read unchecked, bit 30
  // makes the access the transfer that the reset of its tick cuts, at the
  // offset in bits 23:16 (core cycles, plus 8).
  localparam int FLAG_UNCHECKED = 31;
  localparam int FLAG_TRANSFER  = 30;

  // Order in which core resets visit the beat positions of a block
  localparam int CUT_ORDER [0:32] = '{16, 1, 31, 0, 32, 8, 24, 2, 30, 4, 28, 12, 20, 6, 26, 10,
                                      22, 14, 18, 3, 29, 5, 27, 7, 25, 9, 23, 11, 21, 13, 19, 15, 17};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  // Completion flags of parallel branches, joined by wait because a
  // join inside an inlined task is miscompiled by the simulator
  logic [3:0] branch_done;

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

  real     period_ns;
  realtime edge_time;
  int      cycle;

  // axi_clk toggles in the same step as every core_clk rise, so the two
  // domains see one edge and no ordering race between them.
  initial begin
    period_ns = 8.62;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk  = 1'b0;
    axi_clk   = 1'b0;
    cycle     = 0;
    edge_time = 0.0;
    forever begin
      #(period_ns / 2.0);
      edge_time = $realtime;
      cycle     = cycle + 1;
      core_clk  = 1'b1;
      axi_clk   = ~axi_clk;
      #(period_ns / 2.0);
      core_clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        test_name;
  string        case_name;
  string        case_dir;
  logic [31:0]  meta        [0:15];
  logic [383:0] tick_data   [0:MAX_TICKS-1];
  logic [95:0]  event_words [0:MAX_EVENTS-1];
  logic [63:0]  expect_words[0:MAX_BLOCKS*BLOCK_WORDS-1];

  int tick_count;
  int event_count;
  int block_count;
  bit stalls_allowed;
  bit drops_allowed;

  int block_index [int];
  int last_listed_seq [int];
  bit block_seen [0:MAX_BLOCKS-1];

  bit segment_cut [0:MAX_SEGMENTS-1];

  function automatic int block_key(input int segment, input int wire_number, input int sequence_number);
    return (segment << 21) | (wire_number << 16) | sequence_number;
  endfunction

  function automatic int wire_key(input int segment, input int wire_number);
    return (segment << 5) | wire_number;
  endfunction

  // Final tick of a wire's first block after a core reset
  function automatic int first_final_tick(input int wire_number);
    int residue;
    residue = 16 * (wire_number % 8) + 4 * (wire_number / 8) + 3;
    return residue + BLOCK_TICKS * ((255 - residue + BLOCK_TICKS - 1) / BLOCK_TICKS);
  endfunction

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================

  int    fail_count;
  string first_failure;
  bit    run_over;

  function automatic void fail(input string reason);
    if (fail_count == 0)
      first_failure = reason;
    fail_count = fail_count + 1;
    $display("ERROR at cycle %0d: %s", cycle, reason);
  endfunction

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_failure, fail_count);
      $error("%s", first_failure);
    end
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (fail_count >= MAX_FAILS)
      finish_run();
  end

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_thresh;
  logic [31:0] shadow_fe;
  logic [31:0] shadow_track;
  logic [31:0] shadow_wire [0:WIRES-1];
  int          ticks_dropped;

  function automatic void shadow_defaults();
    shadow_ctrl   = CTRL_DEFAULT;
    shadow_thresh = THRESH_DEFAULT;
    shadow_fe     = FE_DEFAULT;
    shadow_track  = TRACK_DEFAULT;
    for (int w = 0; w < WIRES; w++)
      shadow_wire[w] = 32'h0;
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value,
                                               input logic [31:0] new_value,
                                               input logic [3:0]  strobe,
                                               input logic [31:0] mask);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = new_value[8*b +: 8];
    return merged & mask;
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data,
                                       input logic [3:0] strobe);
    if (addr == ADDR_CTRL)
      shadow_ctrl = strobe_merge(shadow_ctrl, data, strobe, CTRL_MASK);
    else if (addr == ADDR_THRESH)
      shadow_thresh = strobe_merge(shadow_thresh, data, strobe, THRESH_MASK);
    else if (addr == ADDR_FE_CTRL)
      shadow_fe = strobe_merge(shadow_fe, data, strobe, FE_MASK);
    else if (addr == ADDR_TRACK)
      shadow_track = strobe_merge(shadow_track, data, strobe, TRACK_MASK);
    else if (addr >= ADDR_WIRE && addr < ADDR_WIRE + 12'h80 && addr[1:0] == 2'b00)
      shadow_wire[5'((addr - ADDR_WIRE) >> 2)] =
        strobe_merge(shadow_wire[5'((addr - ADDR_WIRE) >> 2)], data, strobe, WIRE_MASK);
  endfunction

  // Value a read must return while the core has been idle since its reset
  function automatic logic [31:0] shadow_read(input logic [11:0] addr);
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_CTRL)
      return shadow_ctrl;
    if (addr == ADDR_THRESH)
      return shadow_thresh;
    if (addr == ADDR_FE_CTRL)
      return shadow_fe;
    if (addr == ADDR_TRACK)
      return shadow_track;
    if (addr == ADDR_TICK_DROP)
      return ticks_dropped;
    if (addr >= ADDR_WIRE && addr < ADDR_WIRE + 12'h80 && addr[1:0] == 2'b00)
      return shadow_wire[5'((addr - ADDR_WIRE) >> 2)];
    return 32'h0;
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  int axi_active;
  bit axi_lock;
  bit axi_abandoned;

  // Core edge that took the last read address
  int read_edge;

  // Processes share the master, so each transfer holds the lock
  task automatic axi_acquire();
    while (axi_lock)
      @(negedge core_clk);
    axi_lock = 1'b1;
  endtask

  // Drive point: the core falling edge just before an axi_clk rise
  task automatic axi_point();
    @(negedge core_clk);
    while (axi_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Write, read or both, from one drive point. Each channel starts after its
  // own delay in AXI cycles, and the response channels are held off by
  // response_delay to exercise the slave's hold.
  task automatic axi_access(input  bit          do_write,
                            input  logic [11:0] write_addr,
                            input  logic [31:0] write_data,
                            input  logic [3:0]  write_strobe,
                            input  bit          do_read,
                            input  logic [11:0] read_addr,
                            input  int          aw_delay,
                            input  int          w_delay,
                            input  int          ar_delay,
                            input  int          response_delay,
                            input  bit          aligned,
                            output logic [31:0] read_data,
                            output int          response_cycle);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int step;

    aw_done        = !do_write;
    w_done         = !do_write;
    b_done         = !do_write;
    ar_done        = !do_read;
    r_done         = !do_read;
    read_data      = 32'h0;
    response_cycle = cycle;
    step           = 0;
    if (aligned && !axi_lock)
      axi_lock = 1'b1;
    else begin
      axi_acquire();
      axi_point();
    end
    axi_active = axi_active + 1;

    while (!(b_done && r_done)) begin
      s_axi_awaddr  = write_addr;
      s_axi_wdata   = write_data;
      s_axi_wstrb   = write_strobe;
      s_axi_araddr  = read_addr;
      s_axi_awvalid = !aw_done && step >= aw_delay;
      s_axi_wvalid  = !w_done && step >= w_delay;
      s_axi_arvalid = !ar_done && step >= ar_delay;
      s_axi_bready  = !b_done && step >= response_delay;
      s_axi_rready  = !r_done && step >= response_delay;
      #(period_ns / 4.0);

      if (s_axi_bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("BVALID before the write to 0x%03h was taken", write_addr));
      if (s_axi_rvalid === 1'b1 && !ar_done)
        fail($sformatf("RVALID before the read of 0x%03h was taken", read_addr));
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done   = 1'b1;
        read_edge = cycle + 1;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        b_done         = 1'b1;
        response_cycle = cycle;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("BRESP %b on the write to 0x%03h", s_axi_bresp, write_addr));
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        r_done    = 1'b1;
        read_data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("RRESP %b on the read of 0x%03h", s_axi_rresp, read_addr));
      end

      step = step + 1;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("AXI access timed out (write %0d 0x%03h, read %0d 0x%03h)",
                       do_write, write_addr, do_read, read_addr));
        break;
      end
      axi_point();
    end

    axi_idle();
    axi_active = axi_active - 1;
    axi_lock   = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output int response_cycle);
    logic [31:0] unused;
    axi_access(1'b1, addr, data, strobe, 1'b0, 12'h0, 0, 0, 0, 0, 1'b0, unused, response_cycle);
    shadow_write(addr, data, strobe);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int unused;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, addr, 0, 0, 0, 0, 1'b0, data, unused);
  endtask

  task automatic axi_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected)
      fail($sformatf("read of 0x%03h (%s) returned 0x%08h, expected 0x%08h",
                     addr, what, data, expected));
  endtask

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  bit          axi_reset_seen;
  int          axi_low_points;
  int          axi_high_points;
  bit          b_stalled;
  bit          r_stalled;
  logic [1:0]  b_held;
  logic [31:0] r_held;
  logic [1:0]  r_resp_held;

  // Sampled a quarter core period after each AXI drive point
  task automatic axi_monitor();
    bit in_reset;

    if (axi_rst_n === 1'b0) begin
      axi_low_points  = axi_low_points + 1;
      axi_high_points = 0;
    end else begin
      axi_high_points = axi_high_points + 1;
      if (axi_high_points > 2)
        axi_low_points = 0;
    end
    in_reset = (axi_low_points >= 3) ||
               (axi_low_points > 0 && axi_high_points <= 2 && axi_rst_n === 1'b1);
    if (!axi_reset_seen)
      return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI ready or valid after reset");

    if (in_reset) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high while the register file is in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid while the register file is in reset");
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    if (axi_low_points > 0)
      return;

    if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
      fail("BVALID or BRESP changed before BREADY");
    if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_held || s_axi_rresp !== r_resp_held))
      fail("RVALID, RDATA or RRESP changed before RREADY");
    if (axi_active == 0 && !axi_abandoned && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("AXI response with no transfer outstanding");

    b_stalled   = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_stalled   = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_held      = s_axi_bresp;
    r_held      = s_axi_rdata;
    r_resp_held = s_axi_rresp;
  endtask

  // ==========================================================================
  // Output stream receiver
  // ==========================================================================

  bit          out_checks_on;
  int          rx_index;
  logic [63:0] rx_beats [0:BEATS-1];
  int          rx_segment;
  int          rx_listed_segment;
  bit          replaying;
  bit          rx_first_after_reset;
  int          rx_last_seq [0:WIRES-1];
  int          rx_blocks_segment;
  int          rx_blocks_total;
  int          rx_cut_blocks;
  int          rx_gap_skips;
  int          rx_skipped [0:3];
  int          core_low_points;
  int          core_high_points;
  bit          out_stalled;
  logic [63:0] out_held;
  logic        last_held;
  bit          measuring;
  int          measured_beats;
  int          last_beat_cycle;
  int          header_cycle [int];

  function automatic void receiver_restart();
    rx_index             = 0;
    rx_first_after_reset = 1'b1;
    rx_blocks_segment    = 0;
    for (int w = 0; w < WIRES; w++)
      rx_last_seq[w] = -1;
  endfunction

  function automatic void check_header_format(input logic [63:0] header);
    if (header[15:0] !== MARKER)
      fail($sformatf("header without marker: 0x%016h", header));
    if (header[31] !== 1'b0 || header[63:52] !== 12'h0)
      fail($sformatf("header reserved bits set: 0x%016h", header));
    if (header[30:23] > 8'd128)
      fail($sformatf("header masked count above 128: 0x%016h", header));
  endfunction

  function automatic void block_done();
    int          wire_number;
    int          sequence_number;
    int          key;
    int          index;
    int          base;
    int          differ;
    int          first_beat;
    bit          skipped;
    logic [63:0] expected;
    logic [63:0] received;
    logic [63:0] gap_bit;

    rx_blocks_segment = rx_blocks_segment + 1;
    rx_blocks_total   = rx_blocks_total + 1;
    wire_number     = int'(rx_beats[0][20:16]);
    sequence_number = int'(rx_beats[0][47:32]);

    if (rx_last_seq[wire_number] >= sequence_number)
      fail($sformatf("wire %0d sequence %0d after %0d", wire_number, sequence_number,
                     rx_last_seq[wire_number]));
    if (rx_last_seq[wire_number] < 0)
      skipped = sequence_number != 0;
    else
      skipped = sequence_number != rx_last_seq[wire_number] + 1;
    if (skipped) begin
      rx_skipped[wire_number / 8] += sequence_number - rx_last_seq[wire_number] - 1;
      rx_gap_skips = rx_gap_skips + 1;
      if (rx_beats[0][22] !== 1'b1)
        fail($sformatf("wire %0d sequence %0d follows a dropped block without the gap bit",
                       wire_number, sequence_number));
    end
    rx_last_seq[wire_number] = sequence_number;

    key = block_key(rx_listed_segment, wire_number, sequence_number);
    if (!block_index.exists(key)) begin
      if (last_listed_seq.exists(wire_key(rx_listed_segment, wire_number)) &&
          sequence_number <= last_listed_seq[wire_key(rx_listed_segment, wire_number)])
        fail($sformatf("unexpected block: segment %0d wire %0d sequence %0d",
                       rx_segment, wire_number, sequence_number));
      return;
    end
    index = block_index[key];
    if (block_seen[index])
      fail($sformatf("block received twice: segment %0d wire %0d sequence %0d",
                     rx_segment, wire_number, sequence_number));
    block_seen[index] = 1'b1;

    // Compare all beats
    base       = index * BLOCK_WORDS + 1;
    differ     = 0;
    first_beat = -1;
    gap_bit    = 64'h0;
    gap_bit[22] = 1'b1;
    for (int b = 0; b < BEATS; b++) begin
      expected = expect_words[base + b];
      received = rx_beats[b];
      if (b == 0 && drops_allowed && skipped) begin
        expected = expected & ~gap_bit;
        received = received & ~gap_bit;
      end
      if (received !== expected) begin
        differ = differ + 1;
        if (first_beat < 0)
          first_beat = b;
      end
    end
    if (differ > 0)
      fail($sformatf("block mismatch: segment %0d wire %0d sequence %0d beat %0d %s",
                     rx_segment, wire_number, sequence_number, first_beat + 1,
                     $sformatf("expected 0x%016h received 0x%016h (%0d beats differ)",
                               expect_words[base + first_beat], rx_beats[first_beat], differ)));
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic last);
    if (rx_index == 0) begin
      check_header_format(data);
      if (rx_first_after_reset && data[22] !== 1'b1)
        fail($sformatf("first header after a core reset without the gap bit: 0x%016h", data));
      rx_first_after_reset = 1'b0;
      if (last === 1'b1)
        fail("out_last on a header beat");
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (data[16*lane +: 16] === MARKER)
          fail($sformatf("sample beat %0d carries 0x8000 in lane %0d", rx_index + 1, lane));
      if (rx_index < BEATS - 1 && last === 1'b1)
        fail($sformatf("out_last on beat %0d", rx_index + 1));
      if (rx_index == BEATS - 1 && last !== 1'b1)
        fail("no out_last on beat 33");
    end
    if (measuring && rx_index > 0)
      measured_beats = measured_beats + 1;
    if (rx_index == 0)
      header_cycle[block_key(rx_segment, int'(data[20:16]), int'(data[47:32]))] = cycle;
    if (rx_index == BEATS - 1)
      last_beat_cycle = cycle;
    rx_beats[rx_index] = data;
    rx_index           = rx_index + 1;
    if (rx_index == BEATS) begin
      block_done();
      rx_index = 0;
    end
  endfunction

  // Sampled three quarters into every core cycle, so the values are those
  // that the next rising edge will see.
  task automatic out_monitor();
    bit quiet;

    if (rst_n === 1'b0) begin
      core_low_points  = core_low_points + 1;
      core_high_points = 0;
    end else begin
      core_high_points = core_high_points + 1;
      if (core_low_points > 0 && core_high_points == 1) begin
        if (rx_index > 0)
          rx_cut_blocks = rx_cut_blocks + 1;
        rx_segment        = rx_segment + 1;
        rx_listed_segment = replaying ? 0 : rx_segment;
        receiver_restart();
      end
      if (core_high_points > CORE_LATENCY + 1)
        core_low_points = 0;
    end

    // Reset window, judged from the power-up reset on
    quiet = core_low_points > 0;
    if ((rst_n === 1'b0 && core_low_points > CORE_LATENCY) ||
        (quiet && rst_n === 1'b1 && core_high_points <= CORE_LATENCY))
      if (out_valid !== 1'b0)
        fail("out_valid high while the core is in reset");
    if (!out_checks_on)
      return;

    if ($isunknown({out_valid, out_last}))
      fail("unknown out_valid or out_last after reset");

    // A stalled beat must hold until the edge at which the reset acts
    if (out_stalled && (!quiet || (rst_n === 1'b0 && core_low_points <= CORE_LATENCY))) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell without a transfer");
      else if (out_data !== out_held || out_last !== last_held)
        fail($sformatf("out_data or out_last changed while stalled: 0x%016h to 0x%016h",
                       out_held, out_data));
    end

    if (out_valid === 1'b1 && out_ready === 1'b1)
      take_beat(out_data, out_last);
    else if (out_valid === 1'b1 && rx_index == 0 && rx_first_after_reset)
      if (out_data[15:0] !== MARKER)
        fail($sformatf("first beat after a core reset is not a header: 0x%016h", out_data));

    out_stalled = out_valid === 1'b1 && out_ready !== 1'b1;
    out_held    = out_data;
    last_held   = out_last;
  endtask

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    out_monitor();
    if (axi_clk === 1'b0)
      axi_monitor();
  end

  // out_valid and out_last may change only at a core_clk rising edge
  always @(out_valid or out_last) begin
    if (out_checks_on && $realtime != edge_time)
      fail($sformatf("out_valid or out_last changed at %0t, away from a core_clk edge", $realtime));
  end

  // ==========================================================================
  // out_ready
  // ==========================================================================

  // Modes: 0 always ready, 1 short random stalls, 2 long stalls from an
  // empty buffer, 3 one overrun
  int ready_mode;
  int ready_hold;
  int ready_force;
  int stall_left;
  int idle_cycles;
  int stall_count;
  int stall_max;
  bit overrun_done;
  int overrun_start_blocks;
  int blocks_at_stall;
  int window_stall_from;
  int window_stall_until;
  int tail_position;
  int tail_stalls_made;
  bit ready_owned;

  always @(negedge core_clk) begin
    if (out_valid === 1'b0 && out_ready === 1'b1)
      idle_cycles = idle_cycles + 1;
    else
      idle_cycles = 0;

    // A task of the drain run drives out_ready itself
    if (ready_owned)
      ;
    else if (ready_force >= 0)
      out_ready = ready_force[0];
    else if (cycle >= window_stall_from && cycle < window_stall_until)
      out_ready = 1'b0;
    else if (ready_hold > 0)
      out_ready = 1'b0;
    else if (stall_left > 0) begin
      out_ready  = 1'b0;
      stall_left = stall_left - 1;
    end else if (tail_position >= 0 && out_valid === 1'b1 && rx_index == tail_position) begin
      out_ready        = 1'b0;
      stall_left       = TAIL_STALL - 1;
      tail_position    = -1;
      tail_stalls_made = tail_stalls_made + 1;
    end else begin
      out_ready = 1'b1;
      case (ready_mode)
        1: begin
          if ($urandom_range(7) == 0) begin
            stall_left = $urandom_range(6);
            out_ready  = 1'b0;
          end
        end
        2: begin
          if (idle_cycles >= IDLE_EMPTY && rx_blocks_total > blocks_at_stall && out_checks_on) begin
            stall_left = ($urandom_range(1) == 0) ? STALL_LIMIT : $urandom_range(STALL_LIMIT - 1, 1);
            if (stall_left > stall_max)
              stall_max = stall_left;
            stall_count     = stall_count + 1;
            blocks_at_stall = rx_blocks_total;
            out_ready       = 1'b0;
            stall_left      = stall_left - 1;
          end
        end
        3: begin
          if (!overrun_done && rx_blocks_total >= overrun_start_blocks) begin
            overrun_done = 1'b1;
            stall_left   = OVERRUN_CYCLES - 1;
            out_ready    = 1'b0;
          end else if ($urandom_range(7) == 0) begin
            stall_left = $urandom_range(6);
            out_ready  = 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int  last_tick_cycle;
  int  config_ready_cycle;
  int  tick_in_segment;
  int  segment;
  int  event_next;
  int  group_count;
  int  core_resets;
  int  axi_resets;
  bit  cut_positions [0:BEATS-1];
  int  cuts_made;
  int  transfer_resets;
  int  first_tick_due;
  int  power_release_cycle;
  int  exact_first_ticks;
  int  write_cycles;
  bit  scramble_adc;
  bit  abandon;
  int  window_first;
  int  tick_cycle [0:MAX_TICKS-1];
  int  ticks_sent;
  int  window_last;
  real window_start_time;
  real window_end_time;

  task automatic wait_cycle(input int target);
    @(negedge core_clk);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic drive_tick(input int index, input bit extra_pulse);
    // A strobe at the last edge of the start-up wait, just ahead of the
    // first tick, must be ignored and not counted as a drop
    if (first_tick_due >= 0 && cycle < first_tick_due - 1 && config_ready_cycle <= first_tick_due &&
        last_tick_cycle + TICK_CYCLES == first_tick_due) begin
      wait_cycle(first_tick_due - 1);
      adc_data  = ~tick_data[index];
      adc_valid = 1'b1;
    end

    wait_cycle(last_tick_cycle + TICK_CYCLES > config_ready_cycle ?
               last_tick_cycle + TICK_CYCLES : config_ready_cycle);
    adc_data        = tick_data[index];
    adc_valid       = 1'b1;
    last_tick_cycle = cycle;
    if (cycle == first_tick_due)
      exact_first_ticks = exact_first_ticks + 1;
    first_tick_due = -1;
    if (ticks_sent < MAX_TICKS)
      tick_cycle[ticks_sent] = cycle;
    ticks_sent = ticks_sent + 1;
    if (index == window_first) begin
      measuring         = 1'b1;
      measured_beats    = 0;
      window_start_time = $realtime;
    end
    if (index == window_last && measuring) begin
      measuring       = 1'b0;
      window_end_time = $realtime;
    end
    @(negedge core_clk);
    adc_valid = 1'b0;
    if (scramble_adc)
      adc_data = ~tick_data[index];
    if (extra_pulse) begin
      // A second strobe inside the front end's busy time must be dropped
      // and counted, and must not disturb the tick in flight.
      repeat (9)
        @(negedge core_clk);
      adc_data  = tick_data[index + 1 < tick_count ? index + 1 : 0];
      adc_valid = 1'b1;
      @(negedge core_clk);
      adc_valid = 1'b0;
      ticks_dropped = ticks_dropped + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pin edges are placed a quarter period after a core_clk rise, away from
  // both clocks' edges.
  task automatic core_pin(input logic value);
    @(posedge core_clk);
    #(period_ns / 4.0);
    rst_n = value;
  endtask

  task automatic axi_pin(input logic value);
    @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = value;
  endtask

  // A write that the reset will abandon, issued shortly before the pin falls
  task automatic abandoned_write(input int lead);
    axi_acquire();
    axi_abandoned = 1'b1;
    axi_point();
    s_axi_awaddr  = ADDR_THRESH;
    s_axi_wdata   = 32'h0005_0007;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    repeat (lead) begin
      #(period_ns / 4.0);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid = 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid = 1'b0;
      axi_point();
    end
  endtask

  // Access in the first AXI cycle after the pin rises. It must not be taken
  // at the first two axi_clk edges, which the monitor checks, and must then
  // complete with the register file at its defaults.
  task automatic axi_after_reset();
    logic [31:0] data;
    int          response_cycle;
    axi_access(1'b1, ADDR_CTRL, CTRL_DEFAULT, 4'hF, 1'b1, ADDR_THRESH, 0, 0, 0, 0, 1'b1,
               data, response_cycle);
    if (data !== THRESH_DEFAULT)
      fail($sformatf("THRESH read 0x%08h after an AXI reset, expected the default", data));
    if (response_cycle + CONFIG_LEAD > config_ready_cycle)
      config_ready_cycle = response_cycle + CONFIG_LEAD;
  endtask

  task automatic axi_reset(input int abandon_lead);
    if (abandon_lead >= 0)
      abandoned_write(abandon_lead);
    axi_pin(1'b0);
    axi_idle();
    axi_lock = 1'b0;
    repeat (AXI_RESET_MIN - 1)
      @(posedge axi_clk);
    axi_pin(1'b1);
    shadow_defaults();
    axi_resets = axi_resets + 1;
    axi_point();
    axi_abandoned = 1'b0;
    axi_after_reset();
  endtask

  // Core reset, with the AXI reset in the same cycle when with_axi is set.
  // The pin falls while a block is on out_data with a chosen number of its
  // beats taken, if one comes in time, or else in the cycle after at_cycle.
  task automatic core_reset(input bit with_axi, input int abandon_lead, input bit seek,
                            input int at_cycle);
    int waited;
    int position;
    bit final_ready;
    int release_cycle;

    // Block on out_data at the next position not yet hit, held there
    position = CUT_ORDER[cuts_made % BEATS];
    for (int k = BEATS - 1; k >= 0; k--)
      if (!cut_positions[CUT_ORDER[k]])
        position = CUT_ORDER[k];
    ready_hold = 0;
    waited     = seek ? 0 : 2000;
    @(negedge core_clk);
    #(period_ns / 8.0);
    while (!(out_valid === 1'b1 && rx_index == position) && waited < 2000) begin
      ready_force = 1;
      out_ready   = 1'b1;
      @(negedge core_clk);
      #(period_ns / 8.0);
      waited = waited + 1;
    end
    ready_force = 0;
    out_ready   = 1'b0;
    final_ready = cuts_made % 2 == 1;
    if (waited < 2000) begin
      cut_positions[position] = 1'b1;
      cuts_made = cuts_made + 1;
    end

    if (with_axi && abandon_lead >= 0)
      abandoned_write(abandon_lead);
    if (at_cycle >= 0)
      wait_cycle(at_cycle);

    // Pins fall together, and out_ready takes its last value after the edge
    core_pin(1'b0);
    if (with_axi) begin
      axi_rst_n = 1'b0;
      axi_idle();
      axi_lock = 1'b0;
    end
    ready_force = int'(final_ready);
    out_ready   = final_ready;

    branch_done[0] = 1'b0;
    branch_done[1] = 1'b0;
    fork
      begin
        // A strobe inside the reset must be ignored
        @(negedge core_clk);
        adc_valid = 1'b1;
        @(negedge core_clk);
        adc_valid = 1'b0;
        repeat (CORE_RESET_MIN - 1)
          @(posedge core_clk);
        #(period_ns / 4.0);
        rst_n         = 1'b1;
        release_cycle = cycle;

        // So must strobes up to the first cycle after the reset ends, at
        // the third edge after the pin rises
        @(negedge core_clk);
        adc_data  = ~adc_data;
        adc_valid = 1'b1;
        repeat (AFTER_STROBES)
          @(negedge core_clk);
        adc_valid = 1'b0;
        branch_done[0] = 1'b1;
      end
      begin
        if (with_axi) begin
          repeat (AXI_RESET_MIN)
            @(posedge axi_clk);
          #(period_ns / 4.0);
          axi_rst_n = 1'b1;
          shadow_defaults();
          axi_resets = axi_resets + 1;
          axi_point();
          axi_abandoned = 1'b0;
          axi_after_reset();
        end else begin
          wait (rst_n === 1'b1);
          axi_point();
          axi_check(ADDR_BLOCKS, 32'h0, "BLOCKS after a core reset");
        end
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);

    ready_force   = -1;
    core_resets   = core_resets + 1;
    ticks_dropped = 0;

    // The next tick comes in the first cycle in which the capture must take
    // it again, 601 cycles after the reset ends.
    wait_cycle(release_cycle + STATUS_WAIT);
    axi_check(ADDR_TICK_DROP, 32'h0, "TICK_DROP after a core reset");
    axi_check(ADDR_BLK_DROP, 32'h0, "BLK_DROP after a core reset");
    axi_check(ADDR_MEDIAN, 32'h0, "MEDIAN after a core reset");
    last_tick_cycle    = release_cycle + FIRST_TICK - TICK_CYCLES;
    first_tick_due     = release_cycle + FIRST_TICK;
    config_ready_cycle = cycle;
    ticks_sent         = 0;
  endtask

  // --------------------------------------------------------------------------
  // Resets inside a transfer between the clocks
  // --------------------------------------------------------------------------

  // One access whose pins are dropped when axi_rst_n falls, as the master
  // is reset with the slave. It ends at its response or at the reset.
  task automatic cut_access(input  bit          is_read,
                            input  logic [11:0] addr,
                            input  logic [31:0] data,
                            output bit          responded,
                            output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;

    aw_done   = is_read;
    w_done    = is_read;
    ar_done   = !is_read;
    responded = 1'b0;
    read_data = 32'h0;
    for (int step = 0; step <= AXI_TIMEOUT && !responded && axi_rst_n === 1'b1; step++) begin
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_araddr  = addr;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid  = !w_done;
      s_axi_arvalid = !ar_done;
      s_axi_bready  = !is_read;
      s_axi_rready  = is_read;
      #(period_ns / 4.0);
      if (axi_rst_n !== 1'b1)
        break;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;
      if (s_axi_bready && s_axi_bvalid === 1'b1)
        responded = 1'b1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        responded = 1'b1;
        read_data = s_axi_rdata;
      end
      if (!responded)
        axi_point();
    end
    axi_idle();
  endtask

  // axi_rst_n falls a quarter period after core edge D + offset, where the
  // access is driven at D. The pin stays low for AXI_RESET_MIN axi_clk
  // cycles and the access after it comes in the first AXI cycle.
  task automatic axi_reset_in_transfer(input int          offset,
                                       input bit          is_read,
                                       input logic [11:0] addr,
                                       input logic [31:0] data,
                                       input bit          checked,
                                       input logic [31:0] expected);
    int          drive;
    int          fall_cycle;
    bit          responded;
    logic [31:0] read_data;

    axi_acquire();
    axi_abandoned = 1'b1;
    axi_point();
    drive = cycle + 2;

    branch_done[0] = 1'b0;
    branch_done[1] = 1'b0;
    fork
      begin
        wait_cycle(drive);
        cut_access(is_read, addr, data, responded, read_data);
        branch_done[0] = 1'b1;
      end
      begin
        wait_cycle(drive + offset - 1);
        @(posedge core_clk);
        #(period_ns / 4.0);
        axi_rst_n  = 1'b0;
        fall_cycle = cycle;
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);

    while (cycle < fall_cycle + 2 * AXI_RESET_MIN)
      @(posedge core_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    axi_lock  = 1'b0;
    shadow_defaults();
    axi_resets = axi_resets + 1;
    axi_point();
    axi_abandoned = 1'b0;
    axi_after_reset();

    $display("AXI reset at offset %0d in a %0s of 0x%03h: %0s", offset, is_read ? "read" : "write", addr,
             responded ? $sformatf("response 0x%08h", read_data) : "abandoned");
    if (is_read && responded && checked && read_data !== expected)
      fail($sformatf("read of 0x%03h cut by an AXI reset at offset %0d returned 0x%08h, expected 0x%08h",
                     addr, offset, read_data, expected));
    if (!is_read)
      axi_check(addr, shadow_read(addr), $sformatf("write cut by an AXI reset at offset %0d", offset));
    transfer_resets = transfer_resets + 1;
  endtask

  // rst_n falls a quarter period after core edge D + offset, where the
  // access is driven at D, with offsets from before the access to after
  // its response. The register file is not reset, so a write lands. A
  // status read returns the value at its address edge, which is 0 only if
  // the reset took effect at an earlier edge.
  task automatic core_reset_in_transfer(input int          offset,
                                        input bit          is_read,
                                        input logic [11:0] addr,
                                        input logic [31:0] data);
    int          drive;
    int          response_cycle;
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] expected;

    if (is_read)
      axi_read(addr, old_value);
    axi_acquire();
    axi_point();
    drive = cycle + TRANSFER_LEAD;

    branch_done[2] = 1'b0;
    branch_done[3] = 1'b0;
    fork
      begin
        wait_cycle(drive);
        axi_lock = 1'b0;
        axi_access(!is_read, addr, data, 4'hF, is_read, addr, 0, 0, 0, 0, 1'b1,
                   read_data, response_cycle);
        branch_done[2] = 1'b1;
      end
      begin
        core_reset(1'b0, -1, 1'b0, drive + offset - 1);
        branch_done[3] = 1'b1;
      end
    join_none
    wait (branch_done[2] && branch_done[3]);

    if (is_read) begin
      // Reset edge D + offset + 3 against the address edge D + 1
      expected = (offset + CORE_LATENCY < 1) ? 32'h0 : old_value;
      $display("core reset at offset %0d in a read of 0x%03h: 0x%08h, before it 0x%08h", offset, addr,
               read_data, old_value);
      if (expected == 32'h0 && old_value == 32'h0)
        fail($sformatf("read of 0x%03h with a core reset at offset %0d: the register read 0 before it",
                       addr, offset));
      if (read_data !== expected)
        fail($sformatf("read of 0x%03h with a core reset at offset %0d returned 0x%08h, expected 0x%08h",
                       addr, offset, read_data, expected));
    end else begin
      shadow_write(addr, data, 4'hF);
      axi_check(addr, shadow_read(addr), $sformatf("write with a core reset at offset %0d", offset));
    end
    transfer_resets = transfer_resets + 1;
  endtask

  // --------------------------------------------------------------------------
  // Events of one tick
  // --------------------------------------------------------------------------

  task automatic run_events(input int tick);
    int          first;
    int          last;
    int          kind;
    int          writes;
    bit          has_read;
    bit          late;
    bit          has_reset;
    bit          with_axi;
    bit          merged [0:MAX_EVENTS-1];
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] read_data;
    int          response_cycle;
    int          start_cycle;
    int          started;
    int          transfer;
    int          offset;

    first = event_next;
    while (event_next < event_count && int'(event_words[event_next][87:64]) == tick)
      event_next = event_next + 1;
    last = event_next;
    if (first == last)
      return;

    writes    = 0;
    has_read  = 1'b0;
    has_reset = 1'b0;
    transfer  = -1;
    for (int e = first; e < last; e++) begin
      kind = int'(event_words[e][95:88]);
      merged[e - first] = 1'b0;
      if ((kind == EV_WRITE || kind == EV_READ) && event_words[e][32 + FLAG_TRANSFER])
        transfer = e;
      if (kind == EV_WRITE)
        writes = writes + 1;
      if (kind == EV_READ)
        has_read = 1'b1;
      if (kind == EV_AXI_RESET || kind == EV_CORE_RESET)
        has_reset = 1'b1;
    end

    // An AXI reset next to a core reset is applied together with it
    for (int e = first; e < last; e++)
      if (int'(event_words[e][95:88]) == EV_CORE_RESET)
        for (int other = e - 1; other <= e + 1; other += 2)
          if (other >= first && other < last && int'(event_words[other][95:88]) == EV_AXI_RESET)
            merged[other - first] = 1'b1;

    // Writes land either just after the previous tick or just inside the
    // 20-cycle lead before this one. Reads wait until the previous tick has
    // left the median units.
    group_count = group_count + 1;
    late        = group_count % 2 == 0 && !has_reset;
    if (has_read)
      start_cycle = last_tick_cycle + MEDIAN_SETTLE;
    else if (late)
      start_cycle = last_tick_cycle + TICK_CYCLES - CONFIG_LEAD - writes * write_cycles;
    else
      start_cycle = last_tick_cycle + 2;
    if (start_cycle < last_tick_cycle + 2)
      start_cycle = last_tick_cycle + 2;
    wait_cycle(start_cycle);

    for (int e = first; e < last; e++) begin
      kind = int'(event_words[e][95:88]);
      addr = event_words[e][43:32];
      data = event_words[e][31:0];
      case (kind)
        EV_WRITE: begin
          if (e == transfer)
            continue;
          started = cycle;
          axi_write(addr, data, 4'hF, response_cycle);
          write_cycles = response_cycle - started + 1;
          if (response_cycle + CONFIG_LEAD > config_ready_cycle)
            config_ready_cycle = response_cycle + CONFIG_LEAD;
        end
        EV_AXI_RESET: begin
          if (transfer >= 0) begin
            offset = int'(event_words[transfer][55:48]) - 8;
            axi_reset_in_transfer(offset, int'(event_words[transfer][95:88]) == EV_READ,
                                  event_words[transfer][43:32], event_words[transfer][31:0],
                                  !event_words[transfer][32 + FLAG_UNCHECKED],
                                  event_words[transfer][31:0]);
          end else if (!merged[e - first])
            axi_reset(abandon ? axi_resets % 5 : -1);
        end
        EV_CORE_RESET: begin
          with_axi = 1'b0;
          for (int other = first; other < last; other++)
            if (merged[other - first] && (other == e - 1 || other == e + 1))
              with_axi = 1'b1;
          // Nonzero data places the reset that many cycles after the
          // previous tick, with no wait for a block on out_data
          segment_cut[segment] = 1'b1;
          if (transfer >= 0) begin
            offset = int'(event_words[transfer][55:48]) - 8;
            core_reset_in_transfer(offset, int'(event_words[transfer][95:88]) == EV_READ,
                                   event_words[transfer][43:32], event_words[transfer][31:0]);
          end else if (data != 32'h0)
            core_reset(with_axi, abandon ? core_resets % 5 : -1, 1'b0, last_tick_cycle + int'(data));
          else
            core_reset(with_axi, abandon ? core_resets % 5 : -1, 1'b1, -1);
          segment         = segment + 1;
          tick_in_segment = 0;
        end
        EV_READ: begin
          if (e == transfer)
            continue;
          axi_read(addr, read_data);
          if (!event_words[e][63] && read_data !== data)
            fail($sformatf("read of 0x%03h before tick %0d returned 0x%08h, expected 0x%08h",
                           addr, tick, read_data, data));
        end
        default:
          fail($sformatf("unknown event kind %0d at tick %0d", kind, tick));
      endcase
    end
  endtask

  function automatic int cuts_covered();
    int count;
    count = 0;
    foreach (cut_positions[i])
      count = count + cut_positions[i];
    return count;
  endfunction

  function automatic bit replay_allowed();
    for (int e = 0; e < event_count; e++)
      if (int'(event_words[e][87:64]) > 0 &&
          (int'(event_words[e][95:88]) == EV_WRITE || int'(event_words[e][95:88]) == EV_AXI_RESET))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_reset_ahead(input int tick, input int ticks);
    for (int e = event_next; e < event_count && int'(event_words[e][87:64]) <= tick + ticks; e++)
      if (int'(event_words[e][95:88]) == EV_CORE_RESET)
        return 1'b1;
    return 1'b0;
  endfunction

  // Read of one status register that a core reset cuts, within the given ticks
  function automatic bit cut_read_ahead(input int tick, input int ticks, input logic [11:0] addr);
    for (int e = event_next; e < event_count && int'(event_words[e][87:64]) <= tick + ticks; e++)
      if (int'(event_words[e][95:88]) == EV_READ && event_words[e][32 + FLAG_TRANSFER] &&
          event_words[e][43:32] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Register tests
  // --------------------------------------------------------------------------

  task automatic register_tests();
    logic [11:0] rw_addr [0:4];
    logic [31:0] rw_mask [0:4];
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          unused;

    // Reset values
    axi_check(ADDR_ID, ID_VALUE, "ID");
    axi_check(ADDR_CTRL, CTRL_DEFAULT, "CTRL default");
    axi_check(ADDR_THRESH, THRESH_DEFAULT, "THRESH default");
    axi_check(ADDR_FE_CTRL, FE_DEFAULT, "FE_CTRL default");
    axi_check(ADDR_TRACK, TRACK_DEFAULT, "TRACK default");
    axi_check(ADDR_TICK_DROP, 32'h0, "TICK_DROP after reset");
    axi_check(ADDR_BLK_DROP, 32'h0, "BLK_DROP after reset");
    axi_check(ADDR_BLOCKS, 32'h0, "BLOCKS after reset");
    axi_check(ADDR_MEDIAN, 32'h0, "MEDIAN after reset");
    for (int w = 0; w < WIRES; w++)
      axi_check(ADDR_WIRE + 12'(4 * w), 32'h0, "WIRE default");
    axi_check(12'h014, 32'h0, "unlisted address");
    axi_check(12'h030, 32'h0, "unlisted address");
    axi_check(12'h0FC, 32'h0, "unlisted address");
    axi_check(12'h180, 32'h0, "unlisted address");
    axi_check(12'hFFC, 32'h0, "unlisted address");

    // Writes with strobes
    rw_addr = '{ADDR_CTRL, ADDR_THRESH, ADDR_FE_CTRL, ADDR_TRACK, ADDR_WIRE};
    rw_mask = '{CTRL_MASK, THRESH_MASK, FE_MASK, TRACK_MASK, WIRE_MASK};
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < 6; k++) begin
        value  = $urandom();
        strobe = (k == 0) ? 4'hF : (k == 5) ? 4'h0 : 4'($urandom_range(14, 1));
        axi_write(rw_addr[r], value, strobe, unused);
        axi_check(rw_addr[r], shadow_read(rw_addr[r]), "after a strobed write");
      end
    end
    for (int w = 0; w < WIRES; w++) begin
      axi_write(ADDR_WIRE + 12'(4 * w), $urandom(), 4'($urandom_range(15, 1)), unused);
      axi_check(ADDR_WIRE + 12'(4 * w), shadow_read(ADDR_WIRE + 12'(4 * w)), "WIRE after a write");
    end

    // Read-only and unlisted addresses ignore writes
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(ADDR_TICK_DROP, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(ADDR_BLK_DROP, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(ADDR_BLOCKS, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(ADDR_MEDIAN, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(12'h014, 32'hFFFF_FFFF, 4'hF, unused);
    axi_write(12'h200, 32'hFFFF_FFFF, 4'hF, unused);
    axi_check(ADDR_ID, ID_VALUE, "ID after a write");
    axi_check(ADDR_TICK_DROP, 32'h0, "TICK_DROP after a write");
    axi_check(ADDR_BLK_DROP, 32'h0, "BLK_DROP after a write");
    axi_check(ADDR_BLOCKS, 32'h0, "BLOCKS after a write");
    axi_check(ADDR_MEDIAN, 32'h0, "MEDIAN after a write");
    axi_check(12'h014, 32'h0, "unlisted address after a write");
    axi_check(12'h200, 32'h0, "unlisted address after a write");

    // Address and data in different cycles, slow response ready
    axi_access(1'b1, ADDR_TRACK, 32'h0012_3405, 4'hF, 1'b0, 12'h0, 3, 0, 0, 5, 1'b0, data, unused);
    shadow_write(ADDR_TRACK, 32'h0012_3405, 4'hF);
    axi_check(ADDR_TRACK, shadow_track, "TRACK after data before address");
    axi_access(1'b1, ADDR_FE_CTRL, 32'h0000_0A07, 4'hF, 1'b0, 12'h0, 0, 4, 0, 0, 1'b0, data, unused);
    shadow_write(ADDR_FE_CTRL, 32'h0000_0A07, 4'hF);
    axi_check(ADDR_FE_CTRL, shadow_fe, "FE_CTRL after address before data");
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, ADDR_FE_CTRL, 0, 0, 0, 6, 1'b0, data, unused);
    if (data !== shadow_fe)
      fail($sformatf("FE_CTRL read 0x%08h with a slow RREADY", data));

    // Read and write of one register in one cycle return the old value
    value = shadow_thresh;
    axi_access(1'b1, ADDR_THRESH, 32'h0123_4567, 4'hF, 1'b1, ADDR_THRESH, 0, 0, 0, 0, 1'b0,
               data, unused);
    shadow_write(ADDR_THRESH, 32'h0123_4567, 4'hF);
    if (data !== value)
      fail($sformatf("THRESH read with a write in the same cycle returned 0x%08h, expected 0x%08h",
                     data, value));
    axi_check(ADDR_THRESH, 32'h0123_4567, "THRESH after the colliding write");
    value = shadow_wire[5];
    axi_access(1'b1, ADDR_WIRE + 12'd20, 32'hABCD_0FED, 4'b0101, 1'b1, ADDR_WIRE + 12'd20, 0, 0, 0, 2,
               1'b0, data, unused);
    shadow_write(ADDR_WIRE + 12'd20, 32'hABCD_0FED, 4'b0101);
    if (data !== value)
      fail($sformatf("WIRE[5] read with a write in the same cycle returned 0x%08h, expected 0x%08h",
                     data, value));

    // Back to the defaults that the case starts from
    axi_write(ADDR_CTRL, CTRL_DEFAULT, 4'hF, unused);
    axi_write(ADDR_THRESH, THRESH_DEFAULT, 4'hF, unused);
    axi_write(ADDR_FE_CTRL, FE_DEFAULT, 4'hF, unused);
    axi_write(ADDR_TRACK, TRACK_DEFAULT, 4'hF, unused);
    for (int w = 0; w < WIRES; w++)
      axi_write(ADDR_WIRE + 12'(4 * w), 32'h0, 4'hF, unused);
    for (int a = 0; a < 5; a++)
      axi_check(rw_addr[a], shadow_read(rw_addr[a]), "default restored");
  endtask

  // --------------------------------------------------------------------------
  // End of a case
  // --------------------------------------------------------------------------

  task automatic final_checks();
    int          missing [0:3];
    int          unlisted [0:3];
    int          segment_of;
    int          wire_number;
    int          sequence_number;
    int          final_tick;
    int          missing_total;
    int          last_seg;
    logic [31:0] data;

    // Status registers
    axi_read(ADDR_BLOCKS, data);
    if (data[15:0] !== 16'(rx_blocks_segment))
      fail($sformatf("BLOCKS reads %0d, %0d blocks were received", data[15:0], rx_blocks_segment));
    axi_check(ADDR_TICK_DROP, ticks_dropped, "TICK_DROP at the end");

    // Every listed block must have arrived, except where drops are allowed
    // and in a segment that a core reset ended.
    last_seg = segment;
    foreach (missing[p]) begin
      missing[p]  = 0;
      unlisted[p] = 0;
    end
    missing_total = 0;
    for (int b = 0; b < block_count; b++) begin
      if (block_seen[b])
        continue;
      segment_of      = int'(expect_words[b * BLOCK_WORDS][7:0]);
      wire_number     = int'(expect_words[b * BLOCK_WORDS][15:8]);
      sequence_number = int'(expect_words[b * BLOCK_WORDS + 1][47:32]);
      if (segment_of < last_seg && segment_cut[segment_of])
        continue;
      if (drops_allowed && segment_of == last_seg) begin
        missing[wire_number / 8] = missing[wire_number / 8] + 1;
        missing_total            = missing_total + 1;
        continue;
      end
      fail($sformatf("missing block: segment %0d wire %0d sequence %0d",
                     segment_of, wire_number, sequence_number));
    end

    // Blocks formed after the listed ones may also have been dropped
    for (int w = 0; w < WIRES; w++) begin
      final_tick = first_final_tick(w);
      while (final_tick <= tick_in_segment - 1) begin
        if (final_tick + LIST_MARGIN > tick_in_segment - 1)
          unlisted[w / 8] = unlisted[w / 8] + 1;
        final_tick = final_tick + BLOCK_TICKS;
      end
    end

    axi_read(ADDR_BLK_DROP, data);
    if (drops_allowed) begin
      $display("overrun: %0d listed blocks missing, %0d gap bits on skips, BLK_DROP 0x%08h",
               missing_total, rx_gap_skips, data);
      if (missing_total == 0 || rx_gap_skips == 0 || data == 32'h0)
        fail("the overrun dropped no block");
      for (int p = 0; p < 4; p++)
        if (int'(data[8*p +: 8]) < (missing[p] > 255 ? 255 : missing[p]) ||
            int'(data[8*p +: 8]) > missing[p] + unlisted[p])
          fail($sformatf("BLK_DROP of partition %0d reads %0d with %0d listed blocks missing",
                         p, data[8*p +: 8], missing[p]));
    end else if (data !== 32'h0)
      fail($sformatf("BLK_DROP reads 0x%08h in a run without drops", data));
  endtask

  // --------------------------------------------------------------------------
  // Drop counter beyond bit 5 and into saturation
  // --------------------------------------------------------------------------

  // Two more stalls of the whole stream, each followed by enough ticks for
  // every wire to deliver a block after its drops, so that every drop has
  // shown as a sequence skip. BLK_DROP must then equal the skips of each
  // partition, limited to 255. The repeated ticks form blocks that are
  // checked by their headers alone.
  task automatic long_overrun();
    int          stall_ticks [0:1];
    int          minimum [0:1];
    int          index;
    int          expected;
    logic [31:0] data;

    stall_ticks = '{BIT5_TICKS, SATURATE_TICKS};
    minimum     = '{32, 256};
    index       = 0;
    for (int phase = 0; phase < 2; phase++) begin
      ready_force = 0;
      repeat (stall_ticks[phase]) begin
        drive_tick(index % tick_count, 1'b0);
        index = index + 1;
      end
      ready_force = -1;
      repeat (FLUSH_TICKS) begin
        drive_tick(index % tick_count, 1'b0);
        index = index + 1;
      end
      repeat (DRAIN_CYCLES)
        @(negedge core_clk);

      axi_read(ADDR_BLK_DROP, data);
      $display("long overrun %0d: skips %0d %0d %0d %0d, BLK_DROP 0x%08h", phase,
               rx_skipped[0], rx_skipped[1], rx_skipped[2], rx_skipped[3], data);
      for (int p = 0; p < 4; p++) begin
        expected = rx_skipped[p] > 255 ? 255 : rx_skipped[p];
        if (rx_skipped[p] < minimum[phase])
          fail($sformatf("long overrun %0d: partition %0d dropped only %0d blocks", phase, p,
                         rx_skipped[p]));
        if (int'(data[8*p +: 8]) != expected)
          fail($sformatf("BLK_DROP of partition %0d reads %0d after %0d skipped blocks", p,
                         data[8*p +: 8], rx_skipped[p]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Slot decisions against the head slot's last beat
  // --------------------------------------------------------------------------

  // A block is decided DECISION_LEAD cycles after adc_valid of its final
  // tick. A block whose header has been on out_data by then has left its
  // partition's slot, so a block that finds at most one earlier block of
  // its partition still unsent must be kept.
  function automatic int final_tick_of(input int wire_number, input int sequence_number);
    return first_final_tick(wire_number) + BLOCK_TICKS * sequence_number;
  endfunction

  task automatic slot_checks();
    int decision;
    int other_decision;
    int waiting;
    int key;
    int checked;

    checked = 0;
    for (int w = 0; w < WIRES; w++) begin
      for (int s = 0; final_tick_of(w, s) + LIST_MARGIN <= ticks_sent - 1; s++) begin
        decision = tick_cycle[final_tick_of(w, s)] + DECISION_LEAD;
        waiting  = 0;
        for (int other = 8 * (w / 8); other < 8 * (w / 8) + 8; other++) begin
          for (int o = 0; final_tick_of(other, o) < final_tick_of(w, s); o++) begin
            other_decision = tick_cycle[final_tick_of(other, o)] + DECISION_LEAD;
            key = block_key(rx_segment, other, o);
            if (other_decision < decision && header_cycle.exists(key) && header_cycle[key] > decision)
              waiting = waiting + 1;
          end
        end
        if (waiting > 1)
          continue;
        checked = checked + 1;
        if (!header_cycle.exists(block_key(rx_segment, w, s)))
          fail($sformatf("wire %0d sequence %0d dropped with a free slot: %0d earlier blocks unsent",
                         w, s, waiting));
      end
    end
    $display("slot decisions: %0d blocks found a free slot", checked);
  endtask

  // Partition 0 fills both slots in a long stall and gets its first grant
  // near a decision. Each trial releases out_ready two cycles later than the
  // one before, so that the head slot's last beat sweeps across the decision.
  task automatic slot_window();
    int target;
    int decision;

    ready_mode = 0;
    drive_tick(ticks_sent % tick_count, 1'b0);
    target     = ticks_sent + WINDOW_FILL / TICK_CYCLES + 16;
    target     = target + ((3 - target) % 16 + 16) % 16;
    for (int trial = 0; trial < WINDOW_TRIALS; trial++) begin
      decision           = last_tick_cycle + TICK_CYCLES * (target - ticks_sent + 1) + DECISION_LEAD;
      window_stall_from  = decision - WINDOW_FILL;
      window_stall_until = decision - WINDOW_RELEASE + 2 * trial;
      target             = target + WINDOW_TICKS;
      while (ticks_sent < target - WINDOW_FILL / TICK_CYCLES - 2)
        drive_tick(ticks_sent % tick_count, 1'b0);
    end
    repeat (LIST_MARGIN + 1)
      drive_tick(ticks_sent % tick_count, 1'b0);
    repeat (DRAIN_CYCLES)
      @(negedge core_clk);
    slot_checks();
  endtask

  // --------------------------------------------------------------------------
  // Stalls that begin on the fourth beat from the end of a block
  // --------------------------------------------------------------------------

  // With beat 30 of 33 in the output register, the prefetch holds the
  // block's last three beats and its slot is freed before the next block's
  // header is read. The buffer then fills up to that header, which must
  // survive the idle cycles of the write port until it is read.
  task automatic tail_stalls();
    int made;

    ready_mode = 0;
    made       = tail_stalls_made;
    for (int trial = 0; trial < TAIL_TRIALS; trial++) begin
      tail_position = TAIL_POSITION;
      while (tail_position >= 0 || stall_left > 0)
        drive_tick(ticks_sent % tick_count, 1'b0);
      repeat (TAIL_TICKS)
        drive_tick(ticks_sent % tick_count, 1'b0);
    end
    repeat (DRAIN_CYCLES)
      @(negedge core_clk);
    if (tail_stalls_made - made != TAIL_TRIALS)
      fail("a stall on the fourth beat from the end of a block was not made");
    $display("tail stalls: %0d, blocks received: %0d", tail_stalls_made - made, rx_blocks_total);
  endtask

  // ==========================================================================
  // Drain and stall guarantee
  // ==========================================================================

  bit          stream_done;
  int          decision_lead;
  int          trial_count;
  int          trial_from  [0:MAX_TRIALS-1];
  int          trial_until [0:MAX_TRIALS-1];
  logic [31:0] drops_from  [0:MAX_TRIALS-1];
  logic [31:0] drops_until [0:MAX_TRIALS-1];

  // Returns at the falling edge before the last of the given number of
  // consecutive edges with out_valid low and out_ready high.
  task automatic wait_quiet(input int edges);
    int count;
    count = 0;
    while (count < edges) begin
      @(negedge core_clk);
      count = (out_valid === 1'b0 && out_ready === 1'b1) ? count + 1 : 0;
    end
  endtask

  // out_ready low at exactly the given number of edges, from the second
  // edge after the call, with BLK_DROP read at the start
  task automatic stall_edges(input int edges, output int first_edge, output logic [31:0] drops);
    int start;
    @(negedge core_clk);
    out_ready  = 1'b0;
    start      = cycle;
    first_edge = start + 1;
    axi_read(ADDR_BLK_DROP, drops);
    while (cycle < start + edges)
      @(negedge core_clk);
    out_ready = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Drop count against the slot decisions
  // --------------------------------------------------------------------------

  int          watch_count;
  int          watch_decision  [0:MAX_WATCH-1];
  int          watch_partition [0:MAX_WATCH-1];
  int          watch_reads;
  int          watch_edge      [0:2*MAX_WATCH-1];
  int          watch_of        [0:2*MAX_WATCH-1];
  logic [31:0] watch_value     [0:2*MAX_WATCH-1];
  bit          watch_done;

  // Every final tick from 255 on that is 3 modulo 4 ends a block, and
  // bits 3:2 of its residue modulo 128 name the partition.
  function automatic int partition_of(input int final_tick);
    return ((final_tick % BLOCK_TICKS) >> 2) % 4;
  endfunction

  task automatic watch_read(input int decision_index);
    logic [31:0] data;
    axi_read(ADDR_BLK_DROP, data);
    watch_edge[watch_reads]  = read_edge;
    watch_of[watch_reads]    = decision_index;
    watch_value[watch_reads] = data;
    watch_reads              = watch_reads + 1;
  endtask

  // BLK_DROP is read just before and just after every slot decision that
  // falls between the two cycles. The first read is taken 7 or 8 cycles
  // before the decision, so that a drop counted even a few cycles early
  // shows ahead of it. A decision whose first read is already late gets
  // only the second.
  task automatic drop_watch(input int from_cycle, input int until_cycle);
    int decision;

    watch_count = 0;
    watch_reads = 0;
    for (int final_tick = 255; watch_count < MAX_WATCH; final_tick += 4) begin
      while (ticks_sent <= final_tick)
        @(negedge core_clk);
      decision = tick_cycle[final_tick] + decision_lead;
      if (decision >= until_cycle)
        break;
      if (decision + COUNT_LATE <= from_cycle)
        continue;

      watch_decision[watch_count]  = decision;
      watch_partition[watch_count] = partition_of(final_tick);
      if (decision - WATCH_BEFORE > cycle) begin
        wait_cycle(decision - WATCH_BEFORE);
        watch_read(watch_count);
      end
      wait_cycle(decision + WATCH_LAG);
      watch_read(watch_count);
      watch_count = watch_count + 1;
    end
    watch_done = 1'b1;
  endtask

  // A partition's count may rise between two reads only by the number of
  // its decisions whose count can have reached the register in that time,
  // from COUNT_EARLY cycles before the decision to COUNT_LATE after it.
  task automatic drop_watch_checks();
    int allowed;
    int rise;
    int counted;

    counted = 0;
    for (int r = 1; r < watch_reads; r++) begin
      for (int p = 0; p < 4; p++) begin
        allowed = 0;
        for (int d = 0; d < watch_count; d++)
          if (watch_partition[d] == p && watch_decision[d] + COUNT_LATE > watch_edge[r - 1] &&
              watch_decision[d] - COUNT_EARLY <= watch_edge[r])
            allowed = allowed + 1;
        rise = int'(watch_value[r][8*p +: 8]) - int'(watch_value[r - 1][8*p +: 8]);
        if (rise > allowed)
          fail($sformatf("BLK_DROP of partition %0d rose by %0d between edges %0d and %0d, %s", p, rise,
                         watch_edge[r - 1], watch_edge[r],
                         $sformatf("with %0d of its slot decisions in reach", allowed)));
        if (rise > 0 && watch_of[r] == watch_of[r - 1] && watch_partition[watch_of[r]] == p)
          counted = counted + 1;
      end
    end
    $display("drop watch: %0d slot decisions, %0d reads, %0d drops counted between the reads around them",
             watch_count, watch_reads, counted);
    if (counted == 0)
      fail("drop watch: no drop was counted between the reads around its decision");
  endtask

  // --------------------------------------------------------------------------
  // Drain and guaranteed stalls
  // --------------------------------------------------------------------------

  // Every wire has delivered, then a stall fills the output buffer and both
  // slots of every partition. The held blocks must then leave at one beat an
  // edge.
  task automatic drain_check();
    bit          delivered;
    int          first_edge;
    int          rise;
    int          blocks_before;
    int          elapsed;
    int          buffer_elapsed;
    logic [31:0] drops;

    delivered = 1'b0;
    while (!delivered) begin
      @(negedge core_clk);
      delivered = 1'b1;
      for (int w = 0; w < WIRES; w++)
        if (rx_last_seq[w] < 0)
          delivered = 1'b0;
    end
    $display("drain: every wire delivered by tick %0d, out_ready low for %0d cycles", ticks_sent,
             DRAIN_STALL);

    watch_done = 1'b0;
    fork
      drop_watch(cycle, cycle + DRAIN_STALL + WATCH_AFTER);
    join_none
    stall_edges(DRAIN_STALL, first_edge, drops);
    rise           = cycle;
    blocks_before  = rx_blocks_total;
    buffer_elapsed = -1;
    while (rx_blocks_total < blocks_before + DRAIN_HELD && cycle < rise + DRAIN_WAIT) begin
      @(negedge core_clk);
      if (buffer_elapsed < 0 && rx_blocks_total >= blocks_before + BUFFER_SLOTS)
        buffer_elapsed = last_beat_cycle - rise + 1;
    end
    elapsed = last_beat_cycle - rise + 1;
    if (rx_blocks_total < blocks_before + DRAIN_HELD)
      fail($sformatf("drain: %0d blocks left within %0d cycles after the stall, %0d were held",
                     rx_blocks_total - blocks_before, DRAIN_WAIT, DRAIN_HELD));
    else begin
      $display("drain: blocks %0d and %0d after the stall ended %0d and %0d cycles after out_ready rose",
               BUFFER_SLOTS, DRAIN_HELD, buffer_elapsed, elapsed);
      if (elapsed > DRAIN_LIMIT)
        fail($sformatf("drain: last beat of block %0d left %0d cycles after out_ready rose, limit %0d",
                       DRAIN_HELD, elapsed, DRAIN_LIMIT));
    end

    axi_read(ADDR_BLK_DROP, drops);
    $display("drain: BLK_DROP 0x%08h after the stall", drops);
    if (drops == 32'h0)
      fail("drain: the stall dropped no block");
  endtask

  // Each trial starts from steady state, with a stall longer than the
  // guaranteed one after 40 to 190 idle cycles. The guaranteed stall then
  // begins at the first edge that its condition allows. Its window runs to
  // the start of the next trial's first stall, so that drops decided while
  // the buffer recovers count too.
  task automatic guarantee_trials(input int trials);
    int          idle_target;
    int          fill_length;
    int          first_edge;
    logic [31:0] drops;

    for (int trial = 0; trial < trials; trial++) begin
      wait_cycle(cycle + SETTLE_CYCLES);
      idle_target = $urandom_range(IDLE_MAX, IDLE_EMPTY);
      fill_length = $urandom_range(FILL_MAX, FILL_MIN);
      wait_quiet(idle_target);
      stall_edges(fill_length, first_edge, drops);
      if (trial > 0) begin
        trial_until[trial - 1] = first_edge;
        drops_until[trial - 1] = drops;
      end

      wait_quiet(IDLE_EMPTY);
      stall_edges(GUARANTEE, trial_from[trial], drops_from[trial]);
      trial_count = trial + 1;
    end
    wait_cycle(cycle + SETTLE_CYCLES);
    trial_until[trial_count - 1] = cycle;
    axi_read(ADDR_BLK_DROP, drops_until[trial_count - 1]);
  endtask

  // Blocks decided in each guaranteed stall's window must have arrived, and
  // BLK_DROP must not have moved in it.
  task automatic guarantee_checks();
    int decision;
    int decided;
    int lost;
    int lost_trials;
    int lost_blocks;

    lost_trials = 0;
    lost_blocks = 0;
    for (int trial = 0; trial < trial_count; trial++) begin
      decided = 0;
      lost    = 0;
      for (int w = 0; w < WIRES; w++)
        for (int s = 0; final_tick_of(w, s) + LIST_MARGIN <= ticks_sent - 1; s++) begin
          if (final_tick_of(w, s) >= MAX_TICKS) begin
            fail($sformatf("stall guarantee: tick %0d is past the tick record of %0d",
                           final_tick_of(w, s), MAX_TICKS));
            return;
          end
          decision = tick_cycle[final_tick_of(w, s)] + decision_lead;
          if (decision < trial_from[trial] || decision >= trial_until[trial])
            continue;
          decided = decided + 1;
          if (!header_cycle.exists(block_key(rx_segment, w, s))) begin
            lost = lost + 1;
            $display("  trial %0d: wire %0d sequence %0d lost, decided %0d cycles into the stall",
                     trial, w, s, decision - trial_from[trial]);
          end
        end
      $display("trial %0d: stall at cycle %0d, %0d blocks decided, %0d lost, BLK_DROP 0x%08h to 0x%08h",
               trial, trial_from[trial], decided, lost, drops_from[trial], drops_until[trial]);
      if (lost > 0 || drops_until[trial] != drops_from[trial])
        lost_trials = lost_trials + 1;
      lost_blocks = lost_blocks + lost;
    end
    $display("stall guarantee: %0d trials of %0d cycles, %0d lost blocks, %0d trials with losses",
             trial_count, GUARANTEE, lost_blocks, lost_trials);
    if (lost_trials > 0)
      fail($sformatf("stall guarantee: %0d-cycle stalls lost blocks in %0d of %0d trials",
                     GUARANTEE, lost_trials, trial_count));
  endtask

  // Listed blocks that never arrived must lie under a sequence skip, and
  // BLK_DROP must equal the skips of each partition.
  task automatic drain_final_checks();
    int          wire_number;
    int          sequence_number;
    int          expected;
    logic [31:0] data;

    if (rx_index != 0)
      fail($sformatf("stream ended inside a block after beat %0d", rx_index));
    axi_read(ADDR_BLOCKS, data);
    if (data[15:0] !== 16'(rx_blocks_segment))
      fail($sformatf("BLOCKS reads %0d, %0d blocks were received", data[15:0], rx_blocks_segment));
    axi_check(ADDR_TICK_DROP, ticks_dropped, "TICK_DROP at the end");

    for (int b = 0; b < block_count; b++) begin
      wire_number     = int'(expect_words[b * BLOCK_WORDS][15:8]);
      sequence_number = int'(expect_words[b * BLOCK_WORDS + 1][47:32]);
      if (!block_seen[b] && rx_last_seq[wire_number] <= sequence_number &&
          final_tick_of(wire_number, sequence_number) + LIST_MARGIN <= ticks_sent - 1)
        fail($sformatf("missing block: wire %0d sequence %0d", wire_number, sequence_number));
    end

    axi_read(ADDR_BLK_DROP, data);
    $display("skips %0d %0d %0d %0d, BLK_DROP 0x%08h", rx_skipped[0], rx_skipped[1], rx_skipped[2],
             rx_skipped[3], data);
    for (int p = 0; p < 4; p++) begin
      expected = rx_skipped[p] > 255 ? 255 : rx_skipped[p];
      if (int'(data[8*p +: 8]) != expected)
        fail($sformatf("BLK_DROP of partition %0d reads %0d after %0d skipped blocks", p,
                       data[8*p +: 8], rx_skipped[p]));
    end
  endtask

  // Ticks run without a break while out_ready follows the drain and the
  // trials. Ticks past the case repeat it, and their blocks are checked by
  // their headers alone.
  task automatic drain_run();
    int trials;
    int goal;

    trials = TRIALS;
    void'($value$plusargs("trials=%d", trials));
    if (trials > MAX_TRIALS)
      trials = MAX_TRIALS;
    budget = cycle + 60000 + DRAIN_STALL + (trials + 2) * 12000;
    decision_lead = meta[4] == 32'd256 ? LEAD_256 : DECISION_LEAD;
    trial_count   = 0;
    stream_done   = 1'b0;
    ready_mode    = 0;
    ready_owned   = 1'b1;
    out_ready     = 1'b1;

    branch_done[0] = 1'b0;
    branch_done[1] = 1'b0;
    fork
      begin
        while (!stream_done) begin
          if (ticks_sent < tick_count)
            run_events(ticks_sent);
          drive_tick(ticks_sent % tick_count, 1'b0);
        end
        branch_done[0] = 1'b1;
      end
      begin
        drain_check();
        if (trials > 0)
          guarantee_trials(trials);
        goal = ticks_sent + BLOCK_TICKS + LIST_MARGIN + 8;
        if (goal < tick_count)
          goal = tick_count;
        while (ticks_sent < goal)
          @(negedge core_clk);
        stream_done = 1'b1;
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);

    repeat (DRAIN_CYCLES)
      @(negedge core_clk);
    drain_final_checks();
    wait (watch_done);
    drop_watch_checks();
    if (trial_count > 0)
      guarantee_checks();
    $display("blocks received: %0d of %0d listed, %0d ticks", rx_blocks_total, block_count, ticks_sent);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int  budget;
  int  inject_ticks [0:2];
  int  inject_from;
  int  core_length;
  int  axi_length;
  int  covered;
  int  hits;
  int  seed;
  real msps;

  always @(negedge core_clk) begin
    if (budget > 0 && cycle > budget && !run_over) begin
      fail($sformatf("watchdog: no end after %0d cycles", budget));
      finish_run();
    end
  end

  // Both pins high from a start state of the simulator, with random ticks,
  // AXI pins and out_ready. No output is judged until the resets.
  task automatic scramble(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      adc_valid = $urandom_range(3) == 0;
      for (int word = 0; word < 12; word++)
        adc_data[32*word +: 32] = $urandom();
      if (axi_clk === 1'b0) begin
        s_axi_awaddr  = 12'($urandom());
        s_axi_wdata   = $urandom();
        s_axi_wstrb   = 4'($urandom());
        s_axi_araddr  = 12'($urandom());
        s_axi_awvalid = $urandom_range(1);
        s_axi_wvalid  = $urandom_range(1);
        s_axi_arvalid = $urandom_range(1);
        s_axi_bready  = $urandom_range(1);
        s_axi_rready  = $urandom_range(1);
      end
    end
    @(negedge core_clk);
    adc_valid = 1'b0;
    axi_idle();
  endtask

  // Power-up reset release
  task automatic power_up(input int core_length, input int axi_length);
      branch_done[2] = 1'b0;
      branch_done[3] = 1'b0;
      fork
        begin
          repeat (core_length)
            @(posedge core_clk);
          #(period_ns / 4.0);
          rst_n               = 1'b1;
          power_release_cycle = cycle;
          @(negedge core_clk);
          adc_data  = ~tick_data[0];
          adc_valid = 1'b1;
          repeat (AFTER_STROBES)
            @(negedge core_clk);
          adc_valid = 1'b0;
          out_checks_on = 1'b1;
          branch_done[2] = 1'b1;
        end
        begin
          repeat (axi_length)
            @(posedge axi_clk);
          #(period_ns / 4.0);
          axi_rst_n      = 1'b1;
          axi_reset_seen = 1'b1;
          axi_point();
          axi_after_reset();
          branch_done[3] = 1'b1;
        end
      join_none
      wait (branch_done[2] && branch_done[3]);
  endtask

  initial begin
    // Quiet inputs
    void'($value$plusargs("test=%s", test_name));
    rst_n         = test_name == "both_resets";
    axi_rst_n     = test_name == "both_resets";
    adc_valid     = 1'b0;
    adc_data      = '0;
    out_ready     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
    axi_idle();
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // Bench state
    fail_count           = 0;
    first_failure        = "";
    run_over             = 1'b0;
    budget               = 0;
    axi_active           = 0;
    axi_abandoned        = 1'b0;
    axi_reset_seen       = 1'b0;
    axi_low_points       = 0;
    axi_high_points      = 0;
    b_stalled            = 1'b0;
    r_stalled            = 1'b0;
    b_held               = '0;
    r_held               = '0;
    r_resp_held          = '0;
    out_checks_on        = 1'b0;
    rx_segment           = -1;
    rx_listed_segment    = 0;
    replaying            = 1'b0;
    rx_blocks_total      = 0;
    rx_cut_blocks        = 0;
    rx_gap_skips         = 0;
    rx_skipped           = '{0, 0, 0, 0};
    core_low_points      = 0;
    core_high_points     = 0;
    out_stalled          = 1'b0;
    out_held             = '0;
    last_held            = 1'b0;
    measuring            = 1'b0;
    measured_beats       = 0;
    ready_mode           = 0;
    ready_hold           = 0;
    ready_force          = -1;
    stall_left           = 0;
    idle_cycles          = 0;
    stall_count          = 0;
    stall_max            = 0;
    overrun_done         = 1'b0;
    overrun_start_blocks = 0;
    blocks_at_stall      = 0;
    window_stall_from    = 0;
    window_stall_until   = 0;
    tail_position        = -1;
    tail_stalls_made     = 0;
    ready_owned          = 1'b0;
    last_beat_cycle      = 0;
    ticks_sent           = 0;
    segment              = 0;
    tick_in_segment      = 0;
    event_next           = 0;
    group_count          = 0;
    core_resets          = 0;
    axi_resets           = 0;
    cuts_made            = 0;
    transfer_resets      = 0;
    first_tick_due       = -1;
    power_release_cycle  = 0;
    exact_first_ticks    = 0;
    write_cycles         = 8;
    ticks_dropped        = 0;
    scramble_adc         = 1'b0;
    config_ready_cycle   = 0;
    last_tick_cycle      = 0;
    window_start_time    = 0.0;
    window_end_time      = 0.0;
    receiver_restart();
    shadow_defaults();
    foreach (cut_positions[i])
      cut_positions[i] = 1'b0;
    foreach (segment_cut[i])
      segment_cut[i] = 1'b0;
    for (int i = 0; i < MAX_BLOCKS; i++)
      block_seen[i] = 1'b0;

    // Case files
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name, "/"};
    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "meta.hex"}, meta);
    tick_count  = meta[0];
    event_count = meta[1];
    block_count = meta[2];
    if (meta[0] === 32'hFFFF_FFFF || tick_count > MAX_TICKS || event_count > MAX_EVENTS ||
        block_count > MAX_BLOCKS) begin
      fail($sformatf("case %s is missing or too large for the bench", case_name));
      finish_run();
      @(negedge core_clk);
    end
    stalls_allowed = meta[3][0];
    drops_allowed  = meta[3][1];
    $readmemh({case_dir, "ticks.hex"}, tick_data, 0, tick_count - 1);
    if (event_count > 0)
      $readmemh({case_dir, "events.hex"}, event_words, 0, event_count - 1);
    if (block_count > 0)
      $readmemh({case_dir, "expect.hex"}, expect_words, 0, block_count * BLOCK_WORDS - 1);
    for (int b = 0; b < block_count; b++) begin
      int listed_segment;
      int listed_wire;
      int listed_seq;
      int key;
      listed_segment = int'(expect_words[b * BLOCK_WORDS][7:0]);
      listed_wire    = int'(expect_words[b * BLOCK_WORDS][15:8]);
      listed_seq     = int'(expect_words[b * BLOCK_WORDS + 1][47:32]);
      if (expect_words[b * BLOCK_WORDS + 1][20:16] != 5'(listed_wire))
        fail($sformatf("expected block %0d: tag wire %0d differs from its header", b, listed_wire));
      block_index[block_key(listed_segment, listed_wire, listed_seq)] = b;
      key = wire_key(listed_segment, listed_wire);
      if (!last_listed_seq.exists(key) || last_listed_seq[key] < listed_seq)
        last_listed_seq[key] = listed_seq;
    end

    budget = 40000 + 2 * int'(tick_count) * TICK_CYCLES + 200 * int'(event_count) +
             DRAIN_CYCLES + OVERRUN_CYCLES;
    if (meta[3][1])
      budget = budget + (BIT5_TICKS + SATURATE_TICKS + 2 * FLUSH_TICKS) * TICK_CYCLES +
               2 * DRAIN_CYCLES + TAIL_TRIALS * (2 * TAIL_STALL + TAIL_TICKS * TICK_CYCLES) +
               DRAIN_CYCLES;
    for (int e = 0; e < event_count; e++)
      if (int'(event_words[e][95:88]) == EV_CORE_RESET)
        budget = budget + SWEEP_WAIT + 4000;
    if (test_name == "core_reset")
      budget = budget + BEATS * (REPLAY_TICKS * TICK_CYCLES + SWEEP_WAIT + 1000);
    if (test_name == "both_resets")
      budget = budget + SCRAMBLE;
    $display("case %s: %0d ticks, %0d events, %0d blocks, flags %0h, period %0.3f ns",
             test_name, tick_count, event_count, block_count, meta[3], period_ns);

    // out_ready policy of the run
    if (test_name == "workload")
      ready_mode = 0;
    else if (drops_allowed) begin
      ready_mode           = 3;
      overrun_start_blocks = 8;
    end else if (stalls_allowed)
      ready_mode = 2;
    else
      ready_mode = 1;
    scramble_adc = test_name != "workload";
    abandon      = test_name == "axi_reset" || test_name == "both_resets";

    // Throughput window of whole block periods, once every wire delivers
    window_first = -1;
    window_last  = -1;
    if (test_name == "workload" && tick_count - LIST_MARGIN - STEADY_TICK >= BLOCK_TICKS) begin
      window_first = STEADY_TICK;
      window_last  = STEADY_TICK +
                     BLOCK_TICKS * ((tick_count - LIST_MARGIN - STEADY_TICK) / BLOCK_TICKS);
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up resets. In both_resets they come together after a random
    // start and last their minimum length.
    core_length = test_name == "both_resets" ? CORE_RESET_MIN : 16;
    axi_length  = test_name == "both_resets" ? AXI_RESET_MIN : 8;
    if (test_name == "both_resets") begin
      scramble(SCRAMBLE);
      @(posedge axi_clk);
      #(period_ns / 4.0);
      rst_n     = 1'b0;
      axi_rst_n = 1'b0;
    end
    power_up(core_length, axi_length);

    if (test_name == "axi")
      register_tests();
    else
      axi_check(ADDR_ID, ID_VALUE, "ID");
    if (test_name == "both_resets") begin
      wait_cycle(power_release_cycle + STATUS_WAIT);
      last_tick_cycle = power_release_cycle + FIRST_TICK - TICK_CYCLES;
      first_tick_due  = power_release_cycle + FIRST_TICK;
    end else begin
      wait_cycle(SWEEP_WAIT + 40);
      last_tick_cycle = cycle - TICK_CYCLES;
    end
    if (config_ready_cycle < cycle)
      config_ready_cycle = cycle;

    if (test_name == "drain") begin
      drain_run();
      finish_run();
      @(negedge core_clk);
    end

    // Ticks and events
    // Extra strobes follow the last read of TICK_DROP that the case expects
    inject_from = 300;
    for (int e = 0; e < event_count; e++)
      if (int'(event_words[e][95:88]) == EV_READ && event_words[e][43:32] == ADDR_TICK_DROP &&
          int'(event_words[e][87:64]) + 10 > inject_from)
        inject_from = int'(event_words[e][87:64]) + 10;
    inject_ticks = '{inject_from, inject_from + 20, inject_from + 40};

    // A status read that a core reset cuts must find its counter above 0.
    // BLK_DROP gets a stall long enough to fill both slots of every
    // partition, and TICK_DROP a second strobe on the tick before.
    for (int t = 0; t < tick_count; t++) begin
      run_events(t);
      if (core_reset_ahead(t, 8) || cut_read_ahead(t, DROP_TICKS, ADDR_BLK_DROP))
        ready_hold = 1;
      drive_tick(t, cut_read_ahead(t, 1, ADDR_TICK_DROP) ||
                    (test_name == "axi" &&
                     (tick_in_segment == inject_ticks[0] || tick_in_segment == inject_ticks[1] ||
                      tick_in_segment == inject_ticks[2])));
      tick_in_segment = tick_in_segment + 1;
    end
    while (event_next < event_count) begin
      fail($sformatf("event %0d at tick %0d lies beyond the last tick", event_next,
                     int'(event_words[event_next][87:64])));
      event_next = event_next + 1;
    end

    // Drain
    ready_hold = 0;
    ready_mode = 0;
    stall_left = 0;
    repeat (DRAIN_CYCLES)
      @(negedge core_clk);
    if (rx_index != 0)
      fail($sformatf("stream ended inside a block after beat %0d", rx_index));
    final_checks();
    if (drops_allowed) begin
      long_overrun();
      slot_window();
      tail_stalls();
    end

    // Further core resets until every beat position has been hit. Each one
    // replays the opening ticks of the case, which must give the first
    // blocks of segment 0 again because no register was written after them.
    if (test_name == "core_reset" && replay_allowed()) begin
      replaying = 1'b1;
      core_reset(1'b0, -1, 1'b0, -1);
      while (cuts_covered() < BEATS && fail_count == 0) begin
        hits = cuts_covered();
        for (int b = 0; b < block_count; b++)
          if (expect_words[b * BLOCK_WORDS][7:0] == 8'd0)
            block_seen[b] = 1'b0;
        for (int t = 0; t < REPLAY_TICKS; t++) begin
          if (t == REPLAY_TICKS - 8)
            ready_hold = 1;
          drive_tick(t, 1'b0);
        end
        core_reset(1'b0, -1, 1'b1, -1);
        if (cuts_covered() == hits)
          fail("no block on out_data to cut after a replay of the opening ticks");
      end
      wait_cycle(cycle + DRAIN_CYCLES);
      axi_check(ADDR_BLOCKS, 32'h0, "BLOCKS after the last core reset");
      if (cuts_covered() < BEATS)
        fail("core resets did not reach every beat position of a block");
    end

    // Figures and notes
    if (test_name == "workload") begin
      if (window_last < 0 || window_end_time <= window_start_time)
        fail("the case is too short for a throughput window");
      else begin
        msps = (4.0 * measured_beats / WIRES) / (window_end_time - window_start_time) * 1000.0;
        $display("throughput window: ticks %0d to %0d, %0d sample beats in %0.1f ns",
                 window_first, window_last, measured_beats, window_end_time - window_start_time);
        $display("FIGURE wire_msps %0.4f", msps);
        $display("FIGURE workload_from_ns %0.1f", window_start_time);
        $display("FIGURE workload_to_ns %0.1f", window_end_time);
        if (msps < 1.99)
          fail($sformatf("delivered rate %0.4f MS/s a wire is below 1.99", msps));
      end
    end
    if (ready_mode == 2 || stall_count > 0)
      $display("long stalls: %0d, longest %0d cycles", stall_count, stall_max);
    if (core_resets > 0) begin
      covered = cuts_covered();
      $display("core resets: %0d, blocks cut: %0d, beat positions hit: %0d of 33",
               core_resets, rx_cut_blocks, covered);
      foreach (cut_positions[i])
        if (cut_positions[i])
          $display("  reset with %0d beats of a block taken", i);
      $display("first ticks in the first cycle that must take them: %0d", exact_first_ticks);
      if (exact_first_ticks == 0)
        fail("no tick came in the first cycle after a core reset's sweep");
    end
    if (transfer_resets > 0)
      $display("resets inside a transfer between the clocks: %0d", transfer_resets);
    $display("blocks received: %0d of %0d listed", rx_blocks_total, block_count);
    finish_run();
  end

endmodule
