=====================================
SNF Interface Specification
=====================================

1. Top-Level Ports
==================

The ports of ``snf_top`` are listed below. Budgets are referred to the clock at
the port registers.

===============  ===  =====  =========  ======  ===================================
Port             Dir  Width  Clock      Edge    Function
===============  ===  =====  =========  ======  ===================================
core_clk         in   1      -          south   core clock, 116 MHz
axi_clk          in   1      -          west    AXI clock, core_clk / 2, edge-aligned
rst_n            in   1      -          west    core reset, active low
axi_rst_n        in   1      -          west    register file reset, active low
adc_valid        in   1      core_clk   south   tick strobe, one cycle
adc_data         in   384    core_clk   south   32 samples, wire w in bits 12w+11:12w
out_data         out  64     core_clk   north   block beat
out_valid        out  1      core_clk   north   beat valid
out_last         out  1      core_clk   north   last beat of a block
out_ready        in   1      core_clk   north   consumer ready
s_axi_awaddr     in   12     axi_clk    west    write address
s_axi_awvalid    in   1      axi_clk    west
s_axi_awready    out  1      axi_clk    west
s_axi_wdata      in   32     axi_clk    west    write data
s_axi_wstrb      in   4      axi_clk    west    byte strobes
s_axi_wvalid     in   1      axi_clk    west
s_axi_wready     out  1      axi_clk    west
s_axi_bresp      out  2      axi_clk    west    always OKAY (0)
s_axi_bvalid     out  1      axi_clk    west
s_axi_bready     in   1      axi_clk    west
s_axi_araddr     in   12     axi_clk    west    read address
s_axi_arvalid    in   1      axi_clk    west
s_axi_arready    out  1      axi_clk    west
s_axi_rdata      out  32     axi_clk    west    read data
s_axi_rresp      out  2      axi_clk    west    always OKAY (0)
s_axi_rvalid     out  1      axi_clk    west
s_axi_rready     in   1      axi_clk    west
scan_en          in   1      scan_clk   south   shift enable
scan_mode        in   1      -          south   test mode, static
scan_in          in   20     scan_clk   south   chain inputs
scan_out         out  20     scan_clk   south   chain outputs
===============  ===  =====  =========  ======  ===================================

The input budget of ``adc_*`` is 40% of the core period (3.45 ns), that of
``out_ready`` and the output budget of ``out_*`` 65% (5.6 ns), and that of
``s_axi_*`` 50% of the AXI period in both directions.

2. Partition Ports
==================

The ports of ``snf_part`` are listed below. Every port is registered inside
the partition, except clock, reset and scan controls.

===============  ===  =====  =====  ==============================================
Port             Dir  Width  Edge   Function
===============  ===  =====  =====  ==============================================
core_clk         in   1      south  core clock, east column
rst_n            in   1      south  synchronized core reset, east column
in_valid         in   1      south  one cycle per accepted tick
in_data          in   128    south  eight samples ``z``, wire i in bits 16i+15:16i
in_flag          in   8      south  eight flags
cfg_phase        in   2      south  partition number, tied at the top
cfg_mask_en      in   1      south  MASK_EN
cfg_track_en     in   1      south  TRACK_EN
cfg_avg_shift    in   3      south  AVG_SHIFT
cfg_mark_thr     in   10     south  MARK_THR
cfg_confirm      in   3      south  CONFIRM
stat_blk_drops   out  8      south  blocks dropped, saturating
blk_valid        out  1      north  block request, then beat valid
blk_grant        in   1      north  one-cycle grant of one block
blk_last         out  1      north  last beat
blk_data         out  64     north  beat
scan_en          in   1      south
scan_mode        in   1      south
scan_in          in   4      south
scan_out         out  4      south
===============  ===  =====  =====  ==============================================

3. Registers
============

All registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.
Every access gets the OKAY response. A read takes its value at the edge that
accepts its address and raises ``RVALID`` two AXI cycles later, and no
further read address is accepted until that response has been taken. Writes
honour ``WSTRB`` byte by byte, and a write to ``WIRE[w]`` with at least one
strobe set clears the wire's restoration state.

=======  ============  ====  ===========================================================
Address  Name          Type  Fields
=======  ============  ====  ===========================================================
0x000    ID            RO    0x534E4601
0x004    CTRL          RW    0 MASK_EN, 1 TRACK_EN
0x008    THRESH        RW    15:0 THR_HI, 31:16 THR_LO
0x00C    FE_CTRL       RW    3:0 LEAK_SHIFT, 12:8 MEDIAN_MIN
0x010    TRACK         RW    2:0 AVG_SHIFT, 17:8 MARK_THR, 22:20 CONFIRM
0x020    TICK_DROP     RO    15:0 ticks dropped by the capture, saturating
0x024    BLK_DROP      RO    8 bits a partition, partition p in bits 8p+7:8p
0x028    BLOCKS        RO    15:0 blocks whose last beat was transferred on out_data, wrapping
0x02C    MEDIAN        RO    15:0 last median of group A, 31:16 of group B
0x100    WIRE[0..31]   RW    11:0 PEDESTAL, 31:16 BETA; at 0x100 + 4w
=======  ============  ====  ===========================================================

Status registers are cleared by a core reset and keep counting through an AXI
reset. Configuration registers take their defaults (SNF Specification,
section 7) at an AXI reset and keep their contents through a core reset.

4. Transfers that Meet
======================

The outcome of every case in which two requests meet on one address or
resource is listed below.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
AXI write address and data in different cycles  the write is performed when both have been taken
Read and write of one register in one cycle     the read returns the value before the write
Write to WIRE[w] in the cycle of a tick         the tick uses the old values; the clear of ``U``
                                                and the new values apply from the next tick
Configuration write during a block              the block keeps the configuration of its final
                                                tick; later blocks use the new one
Status counter read while it counts             the value at the read's AXI clock edge, never a
                                                torn value
Two partitions request in one cycle             round robin from the partition after the last
                                                granted
out_ready falls while the buffer fills          the beat on out_data holds; arriving blocks fill
                                                the buffer and then the partitions' slots
AXI reset during an AXI transfer                the transfer is abandoned; no response is given
Core reset during an output block               the block is cut; out_valid falls at a clock edge
                                                and the next header carries the marker
==============================================  ===================================================
